One row of runs of 5 and 6 twice, with FILL_LIMIT 6 and then 5. The bench sweeps a write of 5 over the frame start while a commit of 6 is pending, and a commit of either.
