# Router settings for every layout session
set_extraction_rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
