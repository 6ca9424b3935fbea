FILL_LIMIT 4 for frame 0 and 63 from frame 3. The bench writes the 63 while frame 1 runs and commits it while frame 2 runs, so frames 1 and 2 keep 4.
