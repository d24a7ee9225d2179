# The session ahead of each pass of the eco stage (flow/lib/flow.mk): the
# wires of the routed database MSM_ECO_DB (5_3_fillcell.odb for the round,
# 5_route.odb for the touch-up) extracted by OpenRCX with the kit's rules,
# written to MSM_ECO_SPEF, which the pass (flow/lib/eco_stage.tcl) reads into
# its corners.
#
# A session of its own, since extract_parasitics drops the detailed router's
# patches (its small fill shapes) from the session's database: an ECO session
# that extracted its routed database and then routed only the nets that it
# had changed saw every kept net's patches gone, and its detailed router
# stood at 361,306 violations at 30% of its first pass (the top of commit
# ca6f4f8, record 029), as the tile's test round of record 010 had at
# 440,000.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(MSM_ECO_DB) 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(MSM_ECO_SPEF)
puts "MSM: eco: $::env(MSM_ECO_SPEF) written"
