tests/resets/tap_resets/tb_tap_resets.sv
