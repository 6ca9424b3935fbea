FILL_LIMIT 5, 0 and 6 in three back-to-back frames, whose tail rows overlap the next frame's row 0, with runs of 5, 6 and 7.
