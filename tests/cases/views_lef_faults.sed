# deliberate test bug: faults planted in a copy of the LEF abstract
# cnv_tx_valid moved 0.5 um along the notch edge
/^  PIN cnv_tx_valid$/,/^  END cnv_tx_valid$/s/RECT \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/RECT \1 99.000 \3 99.024 ;/
# clk_core given as a signal
/^  PIN clk_core$/,/^  END clk_core$/s/USE CLOCK/USE SIGNAL/
# rst_core_n turned into an output
/^  PIN rst_core_n$/,/^  END rst_core_n$/s/DIRECTION INPUT/DIRECTION OUTPUT/
# an M3 obstruction inside the notch
/^    LAYER M3 ;$/a\      RECT 120 120 130 130 ;
