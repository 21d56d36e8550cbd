# ------------------------------------------------------------------
# swath_now_after_frame.sed
# Lane sequencer mutant 99 of run R16
# ------------------------------------------------------------------

# swath_now is set to 1 also when the frame ends with no second swath
/^        frame_running <= 1'b0;$/a\
        swath_now     <= 1'b1;
