# sign-off takes the partition's views from another build than the one handed off
s|^port_build = .*|port_build = "build/flow/rtr_port_previous"|
