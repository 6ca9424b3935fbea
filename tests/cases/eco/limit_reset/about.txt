FILL_LIMIT 0 in three frames of two rows, which a core reset cuts on the eof of frame 0.
