# the abstract's recorded digest no longer matches the file, as after an edit of the LEF
/\tlef\t/s/\t[0-9a-f]\{64\}\t/\t0000000000000000000000000000000000000000000000000000000000000000\t/
