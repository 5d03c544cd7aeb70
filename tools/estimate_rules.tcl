# ---------------------------------------------------------------------------
# estimate_rules.tcl    Wire estimates from the extraction rules
# ---------------------------------------------------------------------------

# laypnr's estimates then foretell its extraction, in place of the
# platform's per-layer averages.
set_extraction_rules_file -flow $::env(RCX_RULES)
