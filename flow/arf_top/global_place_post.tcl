source flow/arf_top/stream_nets.tcl
release_stream_nets
source flow/scripts/scan_stitch.tcl
