set ::so::libs [list "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz" "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"]
set ::so::annotate "activity.tcl"
