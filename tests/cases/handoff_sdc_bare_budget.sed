# ----------------------------------------------------------------------------
# handoff_sdc_bare_budget.sed
# Ingress delay without the mean clock arrival
# ----------------------------------------------------------------------------
s/^\(set_input_delay -clock clk_line -max \)[0-9.]*/\1480.0/
