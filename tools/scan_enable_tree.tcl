# ----------------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree on scan_en after stitching
# ----------------------------------------------------------------------------

# scan_en is under case analysis in the functional constraints, and laypnr's
# repair_design passes such ports by unless -case_ports is given.
repair_design -case_ports
