# ------------------------------------------------------------------
# frame_len_no_swath.sed
# Lane sequencer mutant 25 of run R16
# ------------------------------------------------------------------

# frame_len takes the one-swath length when no swath is enabled
s/^  assign frame_len   = frame_length(swath_enabled);$/  assign frame_len   = (swath_enabled == 2'b00) ? 9'(BEAMS) : frame_length(swath_enabled);/
