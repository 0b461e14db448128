# A pop no longer waits while both entries are full, so it overwrites the beat on offer.
s/assign pop  = fifo_count != '0 && !stream_full;/assign pop  = fifo_count != '0;/
