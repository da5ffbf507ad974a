s/ej_ready <= out_any\[4\] ? ej_room_next\[1\]/ej_ready <= grant_nic ? ej_room_next[1]/
