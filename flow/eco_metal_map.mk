# Metal-only ECO, self-test of the mapping, included by the Makefile after flow/eco.mk
# flow/eco_metal.mk runs the mapping itself.

eco_metal_map = python3 scripts/eco_metal_map.py $(addprefix --liberty ,$(ECO_LIBERTY))

# The mapping tool on tests/cases/eco_metal: a counter that wrapped and now
# stops at full, a new flag register read in a status bit, and a read bit
# that becomes a constant. The patch must be the expected one, with its final
# proof passed. With the buffer as the only gate kind the change cannot be
# mapped, and without the flop kind the new register cannot.
ECO_MAP_CASES := tests/cases/eco_metal
ECO_MAP_SELFTEST_DIR = $(ECO_DIR)/metal_map_selftest
eco_metal_case = $(eco_metal_map) --new $(ECO_MAP_CASES)/new.v --layout $(ECO_MAP_CASES)/layout.v \
  --work $(ECO_MAP_SELFTEST_DIR)/$(1) --report $(ECO_MAP_SELFTEST_DIR)/$(1).txt \
  --netlist $(ECO_MAP_SELFTEST_DIR)/$(1).v --patch $(ECO_MAP_SELFTEST_DIR)/$(1).patch $(2)
ECO_MAP_BUFFERS := sg13g2_buf_2,sg13g2_sdfrbpq_1
ECO_MAP_NO_FLOP := sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nor2_1,sg13g2_a21oi_1,sg13g2_mux2_1,sg13g2_xor2_1,sg13g2_buf_2

eco-metal-map-selftest: sram
	mkdir -p $(ECO_MAP_SELFTEST_DIR)
	$(call eco_metal_case,good) > $(ECO_MAP_SELFTEST_DIR)/good.out 2>&1 || (tail -20 $(ECO_MAP_SELFTEST_DIR)/good.out; exit 1)
	grep '^final proof: 9 endpoints, 9 proved equal' $(ECO_MAP_SELFTEST_DIR)/good.txt
	diff $(ECO_MAP_SELFTEST_DIR)/good.patch $(ECO_MAP_CASES)/expected_patch.txt
	$(call expect_failure,$(call eco_metal_case,buffers,--kinds $(ECO_MAP_BUFFERS)),$(ECO_MAP_SELFTEST_DIR)/buffers.out,needs a cell kind that no spare has)
	$(call expect_failure,$(call eco_metal_case,no_flop,--kinds $(ECO_MAP_NO_FLOP)),$(ECO_MAP_SELFTEST_DIR)/no_flop.out,is a new register and needs a cell kind that no spare has)

# The charge for a freed strong driver on tests/cases/eco_metal_drive: five
# registers take a new hold term behind their enable, which an inv_4 drives.
# With the charge the point moves to the inverter's input and the inverter
# stays. Scored without it, the point frees the inverter and the patch
# differs from the expected one.
ECO_DRIVE_CASES := tests/cases/eco_metal_drive
eco_drive_case = $(eco_metal_map) --new $(ECO_DRIVE_CASES)/new.v --layout $(ECO_DRIVE_CASES)/layout.v \
  --work $(ECO_MAP_SELFTEST_DIR)/$(1) --report $(ECO_MAP_SELFTEST_DIR)/$(1).txt \
  --netlist $(ECO_MAP_SELFTEST_DIR)/$(1).v --patch $(ECO_MAP_SELFTEST_DIR)/$(1).patch $(2)

eco-metal-drive-selftest: sram
	mkdir -p $(ECO_MAP_SELFTEST_DIR)
	$(call eco_drive_case,drive) > $(ECO_MAP_SELFTEST_DIR)/drive.out 2>&1 || (tail -20 $(ECO_MAP_SELFTEST_DIR)/drive.out; exit 1)
	grep '^final proof: 5 endpoints, 5 proved equal' $(ECO_MAP_SELFTEST_DIR)/drive.txt
	diff $(ECO_MAP_SELFTEST_DIR)/drive.patch $(ECO_DRIVE_CASES)/expected_patch.txt
	$(call eco_drive_case,drive_uncharged,--no-drive-charge) > $(ECO_MAP_SELFTEST_DIR)/drive_uncharged.out 2>&1 \
	  || (tail -20 $(ECO_MAP_SELFTEST_DIR)/drive_uncharged.out; exit 1)
	$(call expect_failure,diff $(ECO_MAP_SELFTEST_DIR)/drive_uncharged.patch $(ECO_DRIVE_CASES)/expected_patch.txt,$(ECO_MAP_SELFTEST_DIR)/drive_uncharged.diff,free {rebuffer_en})

.PHONY: eco-metal-map-selftest eco-metal-drive-selftest
