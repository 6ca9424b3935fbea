FILL_LIMIT 0, 1, 31, 32, 33 and 63, one frame each, with runs of the limit and one more at both row ends and in the middle, then every run length from 1 to 33 at limit 32.
