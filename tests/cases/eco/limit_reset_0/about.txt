limit_reset from frame 1 on after a core reset on the eof of frame 0: the factors and thresholds are written again and FILL_LIMIT is back at 32.
