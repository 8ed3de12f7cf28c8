# Global-route estimate from the kit's extraction rules, sourced by the timing of the top's global
# route (flow/common/time_layout.tcl) after the platform's layer values.
# laypnr's set_extraction_rules_file makes estimate_parasitics -global_routing price each routed
# guide by the rules that extraction uses, in place of the layer values of setRC.tcl, which read
# the double-spaced clock wires on M6 about 27% heavy (layout T22).
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
