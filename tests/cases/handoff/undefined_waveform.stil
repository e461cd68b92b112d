// A protocol whose shift vector pulses the clock with a waveform character that its table lacks.
STIL 1.0;

Signals {
  "clk" In;
  "si" In;
  "so" Out;
}

SignalGroups {
  "_si" = '"si"' { ScanIn; }
  "_so" = '"so"' { ScanOut; }
}

Timing {
  WaveformTable "cycle" {
    Period '40ns';
    Waveforms {
      "clk" { 0 { '0ns' D; } P { '0ns' D; '35ns' U; '37.5ns' D; } }
      "si" { 0 { '0ns' D; } 1 { '0ns' U; } }
      "so" { X { '0ns' X; } L { '0ns' X; '30ns' L; } H { '0ns' X; '30ns' H; } }
    }
  }
}

PatternBurst "burst" {
  PatList { "shift"; }
}

PatternExec {
  PatternBurst "burst";
}

Pattern "shift" {
  W "cycle";
  V { "clk" = 0; "si" = 0; "so" = X; }
  V { "clk" = Q; "si" = 1; "so" = L; }
}
