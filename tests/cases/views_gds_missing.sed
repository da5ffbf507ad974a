# the partition's layout is named under a file that does not exist
/^[^\t]*rtr_port\/6_final\.gds\t/s/6_final\.gds/6_final_missing.gds/
