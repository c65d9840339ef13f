# deliberate test bug: faults planted in a copy of the shift FF timing model
# test_double_pulse left out
/^    pin("test_double_pulse") {$/,/^    }$/d
# clk_test no longer a clock
/^    pin("clk_test") {$/,/^    }$/s/clock : true;/clock : false;/
# scan_in[3] setup at zero slew set to 999.99 ps
/^    pin("scan_in\[3\]") {$/,/^    }$/{
  /setup_rising/,/values/s/values("[-0-9.]*/values("999.99/
}
