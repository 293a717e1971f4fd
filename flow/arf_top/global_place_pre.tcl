source flow/arf_top/stream_nets.tcl
hold_stream_nets
