.. include:: capture.rst
.. include:: resampler.rst
.. include:: fft_engine.rst
.. include:: estimator.rst
.. include:: host_link.rst
.. include:: clocks_and_test.rst
.. include:: clock_gating.rst
.. include:: floorplan.rst
.. include:: verification.rst
.. include:: backend.rst
.. include:: checks.rst
