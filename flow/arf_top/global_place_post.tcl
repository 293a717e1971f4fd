source flow/arf_top/stream_nets.tcl
hold_stream_nets 0
source flow/scripts/scan_stitch.tcl
