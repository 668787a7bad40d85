# The placement estimate is worked out from the kit's extraction rules, so that clock wires are
# priced as extraction will price them. Without the rules laypnr gives every net the signal wire
# values and ignores set_wire_rc -clock; in r013 the SRAM taps then came out 60 ps slow.
set_extraction_rules_file $finish(rules)
