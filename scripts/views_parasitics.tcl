# Parasitics of a routed DEF at each corner, for the routed stages and the
# hand-off views

set top cherbourg_vo
set out $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(VIEWS_DEF)

# This is the extractor and rules file that sign-off uses, so the views see
# the wires as sign-off judged them. The router's own extraction reads about
# 3% more wire capacitance on this block and cannot scale it by corner. The
# LEF is read afresh, so the cut layers keep the kit's resistances, which
# sign-off sets too, and not the estimation values of setRC.tcl that a
# flow database holds.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_typ.spef

# Sign-off's slow corner takes 12% more capacitance than the typical
# extraction and its fast corner 12% less, with the same resistance. Each
# adjust_rc scales the extraction itself, not the last adjustment.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${top}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${top}_fast.spef
