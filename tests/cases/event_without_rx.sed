# ------------------------------------------------------------------
# event_without_rx.sed
# Lane sequencer mutant 33 of run R16, caught by the bench
# ------------------------------------------------------------------

# A snapshot event no longer waits for rx to run
s/^  assign event_now = settle\[3\] && rx_running_seen && (gray_sync != gray_seen);$/  assign event_now = settle[3] \&\& 1'b1 \&\& (gray_sync != gray_seen);/
