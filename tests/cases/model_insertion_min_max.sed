s/timing_type : max_clock_tree_path;/timing_type : swapped_clock_tree_path;/
s/timing_type : min_clock_tree_path;/timing_type : max_clock_tree_path;/
s/timing_type : swapped_clock_tree_path;/timing_type : min_clock_tree_path;/
