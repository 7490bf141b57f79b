# laypnr: estimates foretell extraction from the platform's rules, and the
# platform's own set_layer_rc lines leave them in force (-flow)
set_extraction_rules_file -flow $::env(RCX_RULES)
source $::env(PLATFORM_DIR)/setRC.tcl
