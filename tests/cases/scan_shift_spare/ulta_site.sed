# ============================================================================
# ulta_site.sed: one spare flip-flop whose output drives a net
# ============================================================================

# A spare with a load is a working register, so it must be on a chain
s/sg13g2_sdfrbpq_1 spare_g02_sdfrbpq_0 (/&.Q(spare_in_use), /
