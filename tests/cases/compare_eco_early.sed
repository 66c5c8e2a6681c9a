# The counter clear taken from any register write: the decode loses its counter address, so a write
# to CONTROL or the schedule clears all eight counters long before the first counter write.
s/^\(      counter_clear\[c\] = do_write && \)write_word == ADDR_BURSTS_IN + 10'(c) && /\1/
