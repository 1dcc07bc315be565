# Sidney-MSER build

.DEFAULT_GOAL := ci-place

# -----------------------------------------------------------------------------
# Physical flow (ORFS)
#
# Every stage has a digest: the hashes of its inputs, the settings of its
# section in flow/config.mk and the digest of the stage before it. The file is
# rewritten only when that text changes, so a stage reruns exactly when the
# content of something it reads has changed, whatever the file dates say.
# -----------------------------------------------------------------------------

FLOW_BUILD ?= build/mser
FLOW_CONFIG = flow/config.mk
FLOW_THREADS = 12
MSER_RTL ?= $(sort $(wildcard rtl/*.v))
MSER_FUNC_SDC ?= constraints/mser_func.sdc
MSER_SHIFT_SDC ?= constraints/mser_shift.sdc

# The flow's goals assume one job at a time: under make -j2, do-6_report and
# do-gds of revision B ran together, and the GDS step found no DEF.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(MSER_RTL)" MSER_FUNC_SDC=$(MSER_FUNC_SDC)
ORFS_RESULTS = $(FLOW_BUILD)/results/sky130hd/mser/base
OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit
STAMPS = $(FLOW_BUILD)/stamps

# SRAM views
# Run-time copies: the address and mask pins lose their 0.04 ns slew limit,
# and every input pin gets an antenna gate area so that the flow protects it.
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_1kbyte_1rw1r_8x1024_8 \
              sky130_sram_1kbyte_1rw1r_32x256_8 \
              sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(foreach macro,$(SRAM_MACROS),$(FLOW_BUILD)/views/$(macro).lib $(FLOW_BUILD)/views/$(macro).lef)

# Each copy is rewritten only when its text changes.
define replace_if_changed
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(FLOW_BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib FORCE
	@mkdir -p $(dir $@)
	@sed '/^\s*max_transition\s*:\s*0\.04\s*;/d' $< > $@.new
	$(replace_if_changed)

$(FLOW_BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef FORCE
	@mkdir -p $(dir $@)
	@sed 's/^\(\s*\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	$(replace_if_changed)

# Digests
# Settings of some sections of flow/config.mk, without comments
config_section = awk '/^\# (Sources|SRAM views|Corners|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$$/ { section = $$0 } \
	section ~ /^\# ($(1))$$/ && !/^\#/ && NF' $(FLOW_CONFIG)

define write_digest
	@mkdir -p $(dir $@)
	@{ $(2); sha256sum $(1) /dev/null; } > $@.new
	$(replace_if_changed)
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.digest: FORCE $(SRAM_VIEWS)
	$(call write_digest,$(MSER_RTL) $(MSER_FUNC_SDC) flow/mser_flow.sdc $(SRAM_VIEWS),\
		echo "$(MSER_RTL)"; awk '/^\# Sources$$/ { exit } !/^\#/ && NF' $(FLOW_CONFIG); \
		$(call config_section,Sources|SRAM views|Corners|Synthesis); yosys -V; openroad -version)

$(STAMPS)/floorplan.digest: FORCE $(STAMPS)/synth.digest
	$(call write_digest,flow/scan_replace.tcl flow/macro_place.tcl flow/macro_checks.tcl flow/pdn.tcl flow/fastroute.tcl flow/set_rc.tcl,\
		cat $(STAMPS)/synth.digest; $(call config_section,Floorplan))

$(STAMPS)/place_gp.digest: FORCE $(STAMPS)/floorplan.digest
	$(call write_digest,flow/scan_stitch.tcl flow/scan_common.tcl flow/io_pins.tcl flow/supply_connect.tcl,\
		cat $(STAMPS)/floorplan.digest; $(call config_section,Placement))

$(STAMPS)/place.digest: FORCE $(STAMPS)/place_gp.digest
	$(call write_digest,flow/tie_padding.tcl flow/supply_connect.tcl,cat $(STAMPS)/place_gp.digest)

$(STAMPS)/cts.digest: FORCE $(STAMPS)/place.digest
	$(call write_digest,flow/pre_cts.tcl flow/post_cts.tcl flow/tie_padding.tcl,\
		cat $(STAMPS)/place.digest; $(call config_section,Clock tree))

$(STAMPS)/grt.digest: FORCE $(STAMPS)/cts.digest
	$(call write_digest,flow/pre_global_route.tcl flow/post_global_route.tcl,\
		cat $(STAMPS)/cts.digest; $(call config_section,Routing))

$(STAMPS)/route.digest: FORCE $(STAMPS)/grt.digest
	$(call write_digest,,cat $(STAMPS)/grt.digest)

# The final report extracts with the rules that signoff uses at ss, so the
# two read the same slack (run full-4: -0.65 ns with signoff's parasitics,
# +1.5 ns with the platform's rules). The platform sets RCX_RULES itself,
# so it is given on the command line.
FINAL_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(STAMPS)/final.digest: FORCE $(STAMPS)/route.digest
	$(call write_digest,$(FINAL_RCX_RULES),cat $(STAMPS)/route.digest; $(call config_section,Finishing))

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.digest
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.digest $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place_gp.done: $(STAMPS)/place_gp.digest $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/placed.odb
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.digest $(STAMPS)/place_gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.digest $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMPS)/grt.done: $(STAMPS)/grt.digest $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.digest $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.digest $(STAMPS)/route.done
	$(ORFS) RCX_RULES=$(FINAL_RCX_RULES) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(FLOW_BUILD)/routed.odb
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/routed.gds
	touch $@

# ECO on the routed database
# signoff extracts the routed database first, and the ECO repairs with
# those parasitics. Its result is written as the fill stage of the flow
# variant eco, whose final report and GDS then come from the flow.
ECO_RESULTS = $(FLOW_BUILD)/results/sky130hd/mser/eco
ECO_PARASITICS = $(FLOW_BUILD)/eco_signoff

$(STAMPS)/eco_parasitics.done: $(STAMPS)/final.done
	$(SIGNOFF) -D stage=routed --only parasitics -j 4 --out $(ECO_PARASITICS)
	touch $@

$(STAMPS)/eco.digest: FORCE $(STAMPS)/final.digest
	$(call write_digest,flow/eco.tcl flow/tie_padding.tcl flow/extract_copy.tcl flow/extract_run.tcl,cat $(STAMPS)/final.digest)

$(STAMPS)/eco.done: $(STAMPS)/eco.digest $(STAMPS)/eco_parasitics.done
	mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_IN=$(FLOW_BUILD)/routed.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
		ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics ECO_REPORTS=$(FLOW_BUILD)/reports/sky130hd/mser/eco \
		ECO_RCX_RULES=$(FINAL_RCX_RULES) SRAM_VIEWS=$(FLOW_BUILD)/views run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco RCX_RULES=$(FINAL_RCX_RULES) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(FLOW_BUILD)/eco.odb
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_BUILD)/eco.gds
	touch $@

# Last misses of the ECO'd base: slew on signoff's parasitics, which the
# ECO's repair does not see, and setup with more margin. signoff extracts
# the ECO's database first (stage eco), and the result is written as the
# fill stage of the flow variant trim, which gives the final database.
TRIM_RESULTS = $(FLOW_BUILD)/results/sky130hd/mser/trim
TRIM_PARASITICS = $(FLOW_BUILD)/trim_signoff

$(STAMPS)/trim_parasitics.done: $(STAMPS)/eco.done
	$(SIGNOFF) -D stage=eco --only parasitics -j 4 --out $(TRIM_PARASITICS)
	touch $@

$(STAMPS)/trim.digest: FORCE $(STAMPS)/eco.digest
	$(call write_digest,flow/eco_trim.tcl flow/tie_padding.tcl flow/extract_copy.tcl flow/extract_run.tcl,cat $(STAMPS)/eco.digest)

$(STAMPS)/trim.done: $(STAMPS)/trim.digest $(STAMPS)/trim_parasitics.done
	rm -rf $(TRIM_RESULTS)
	mkdir -p $(TRIM_RESULTS)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc $(TRIM_RESULTS)/
	$(ORFS) FLOW_VARIANT=trim RUN_SCRIPT=flow/eco_trim.tcl RUN_LOG_NAME_STEM=trim \
		ECO_IN=$(FLOW_BUILD)/eco.odb ECO_OUT=$(TRIM_RESULTS)/6_1_fill.odb \
		ECO_SPEF_DIR=$(TRIM_PARASITICS)/parasitics ECO_REPORTS=$(FLOW_BUILD)/reports/sky130hd/mser/trim \
		ECO_RCX_RULES=$(FINAL_RCX_RULES) SRAM_VIEWS=$(FLOW_BUILD)/views run
	test -f $(TRIM_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=trim RCX_RULES=$(FINAL_RCX_RULES) do-6_final.sdc do-6_report do-gds
	cp $(TRIM_RESULTS)/6_final.odb $(FLOW_BUILD)/final.odb
	cp $(TRIM_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	touch $@

# -----------------------------------------------------------------------------
# Revision B
#
# The frozen base stays as it is. The patches in eco/ are applied to a copy
# of the sources, which is synthesized by the same flow, and the ECO puts
# the difference into the base's final database.
# -----------------------------------------------------------------------------

REVB_BUILD = build/revb
REVB_SRC = $(REVB_BUILD)/src
REVB_PATCHES = eco/revb_rtl.patch eco/revb_doc.patch eco/revb_tb.patch
REVB_RTL = $(patsubst rtl/%,$(REVB_SRC)/rtl/%,$(MSER_RTL))

$(REVB_BUILD)/stamps/src.digest: FORCE
	$(call write_digest,$(REVB_PATCHES) $(MSER_RTL) tb/mser_tb.v doc/plan.rst doc/interface.rst,true)

$(REVB_BUILD)/stamps/src.done: $(REVB_BUILD)/stamps/src.digest
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb doc $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -p1 -d $(REVB_SRC) < $$patch || exit 1; done
	touch $@

# The sub-make keeps its own stamps in build/revb, so it does nothing when
# the patched sources and the synthesis settings are unchanged.
$(REVB_BUILD)/synth.v: $(REVB_BUILD)/stamps/src.done FORCE
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(REVB_BUILD) MSER_RTL="$(REVB_RTL)"

.PHONY: revb-src revb-synth
revb-src: $(REVB_BUILD)/stamps/src.done
revb-synth: $(REVB_BUILD)/synth.v

# Patch from the base's final netlist to the revision B netlist
# The stages below hash the base files themselves, so a newer base final
# database redoes them even where the base's own stamps were marked.
REVB_PATCH = $(FLOW_BUILD)/revb_patch.json
PATCH_LIBERTY = $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
PATCH_MACRO_LIBERTY = $(filter %.lib,$(SRAM_VIEWS))

$(STAMPS)/revb_patch.digest: FORCE $(STAMPS)/trim.done $(REVB_BUILD)/synth.v
	$(call write_digest,scripts/eco_patch.py $(TRIM_RESULTS)/6_final.v $(REVB_BUILD)/synth.v $(PATCH_LIBERTY) $(PATCH_MACRO_LIBERTY),\
		python3 --version)

$(STAMPS)/revb_patch.done: $(STAMPS)/revb_patch.digest
	rm -f $(REVB_PATCH)
	python3 -B scripts/eco_patch.py --base $(TRIM_RESULTS)/6_final.v --revised $(REVB_BUILD)/synth.v \
		--liberty $(PATCH_LIBERTY) --macro-liberty $(PATCH_MACRO_LIBERTY) \
		--hold scan_en=0 --exclude-output 'scan_out*' --changed 'apb_prdata*' --out $(REVB_PATCH) | tee $(FLOW_BUILD)/revb_patch.log
	test -f $(REVB_PATCH)
	touch $@

# Parasitics of the base's final database, for the merge loop before the change
REVB_PARASITICS = $(FLOW_BUILD)/revb_signoff

$(STAMPS)/revb_parasitics.digest: FORCE $(STAMPS)/trim.done
	$(call write_digest,$(FLOW_BUILD)/final.odb,true)

$(STAMPS)/revb_parasitics.done: $(STAMPS)/revb_parasitics.digest
	$(SIGNOFF) --only parasitics -j 4 --out $(REVB_PARASITICS)
	touch $@

# Layout ECO, written as the fill stage of the flow variant revb
REVB_RESULTS = $(FLOW_BUILD)/results/sky130hd/mser/revb
REVB_REPORTS = $(FLOW_BUILD)/reports/sky130hd/mser/revb

$(STAMPS)/revb.digest: FORCE $(STAMPS)/revb_patch.done $(STAMPS)/revb_parasitics.done
	$(call write_digest,flow/functional_eco.tcl flow/extract_copy.tcl flow/extract_run.tcl flow/tie_padding.tcl flow/scan_common.tcl flow/set_rc.tcl \
		flow/mser_flow.sdc $(MSER_FUNC_SDC) $(FINAL_RCX_RULES) $(PATCH_MACRO_LIBERTY) \
		$(FLOW_BUILD)/final.odb $(TRIM_RESULTS)/6_final.sdc $(REVB_PATCH) \
		$(REVB_PARASITICS)/parasitics/ss_100C_1v60.spef $(REVB_PARASITICS)/parasitics/ff_n40C_1v95.spef,\
		$(call config_section,Corners|Finishing); openroad -version)

$(STAMPS)/revb.done: $(STAMPS)/revb.digest
	rm -rf $(REVB_RESULTS)
	mkdir -p $(REVB_RESULTS)
	cp $(TRIM_RESULTS)/5_route.sdc $(TRIM_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/
	$(ORFS) FLOW_VARIANT=revb RUN_SCRIPT=flow/functional_eco.tcl RUN_LOG_NAME_STEM=revb_eco \
		ECO_NAME=revb ECO_CELL_LIMIT=150 ECO_IN=$(FLOW_BUILD)/final.odb ECO_PATCH=$(REVB_PATCH) ECO_OUT=$(REVB_RESULTS)/6_1_fill.odb \
		ECO_SPEF_DIR=$(REVB_PARASITICS)/parasitics ECO_REPORTS=$(REVB_REPORTS) \
		ECO_RCX_RULES=$(FINAL_RCX_RULES) SRAM_VIEWS=$(FLOW_BUILD)/views run
	test -f $(REVB_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=revb RCX_RULES=$(FINAL_RCX_RULES) do-6_final.sdc do-6_report do-gds
	cp $(REVB_RESULTS)/6_final.odb $(FLOW_BUILD)/revb_eco.odb
	cp $(REVB_RESULTS)/6_final.gds $(FLOW_BUILD)/revb_eco.gds
	touch $@

# Last setup misses of revision B: gates on the paths are sized in place on
# signoff's extraction of the ECO's database (stage revb_eco), and the result
# is written as the fill stage of the flow variant revb_trim, which gives
# revision B's final database.
REVB_TRIM_RESULTS = $(FLOW_BUILD)/results/sky130hd/mser/revb_trim
REVB_TRIM_REPORTS = $(FLOW_BUILD)/reports/sky130hd/mser/revb_trim
REVB_TRIM_PARASITICS = $(FLOW_BUILD)/revb_trim_signoff

$(STAMPS)/revb_trim_parasitics.done: $(STAMPS)/revb.done
	$(SIGNOFF_REVB) -D stage=revb_eco --only parasitics -j 4 --out $(REVB_TRIM_PARASITICS)
	touch $@

$(STAMPS)/revb_trim.digest: FORCE $(STAMPS)/revb.digest
	$(call write_digest,flow/revb_trim.tcl flow/extract_copy.tcl flow/extract_run.tcl flow/set_rc.tcl,cat $(STAMPS)/revb.digest)

$(STAMPS)/revb_trim.done: $(STAMPS)/revb_trim.digest $(STAMPS)/revb_trim_parasitics.done
	rm -rf $(REVB_TRIM_RESULTS)
	mkdir -p $(REVB_TRIM_RESULTS)
	cp $(REVB_RESULTS)/5_route.sdc $(REVB_RESULTS)/6_1_fill.sdc $(REVB_TRIM_RESULTS)/
	$(ORFS) FLOW_VARIANT=revb_trim RUN_SCRIPT=flow/revb_trim.tcl RUN_LOG_NAME_STEM=revb_trim \
		ECO_IN=$(FLOW_BUILD)/revb_eco.odb ECO_OUT=$(REVB_TRIM_RESULTS)/6_1_fill.odb \
		ECO_SPEF_DIR=$(REVB_TRIM_PARASITICS)/parasitics ECO_REPORTS=$(REVB_TRIM_REPORTS) \
		ECO_CELLS=$(REVB_REPORTS)/revb_eco_cells.rpt ECO_RCX_RULES=$(FINAL_RCX_RULES) SRAM_VIEWS=$(FLOW_BUILD)/views run
	test -f $(REVB_TRIM_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=revb_trim RCX_RULES=$(FINAL_RCX_RULES) do-6_final.sdc do-6_report do-gds
	cp $(REVB_TRIM_RESULTS)/6_final.odb $(FLOW_BUILD)/revb.odb
	cp $(REVB_TRIM_RESULTS)/6_final.gds $(FLOW_BUILD)/revb.gds
	touch $@

.PHONY: revb revb-eco revb-patch
revb-patch: $(STAMPS)/revb_patch.done
revb-eco: $(STAMPS)/revb.done
revb: $(STAMPS)/revb_trim.done

# Hand-off views for chip integration. Each corner's timing model is written
# in a session of its own, because with both corners loaded the fast model
# takes the slow clock-to-output delays.
HANDOFF = $(FLOW_BUILD)/handoff

# Mean register arrival of each clock at each corner, which the port budgets
# count from, measured by the skew check with signoff's parasitics. The
# check's own verdict on skew does not matter here, so only the file is
# tested. Arguments: database, parasitics folder, hand-off folder.
define write_clock_arrival
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
		CHECK_DB=$(1) CHECK_CORNER=$${corner%%:*} CHECK_SPEF=$(2)/$${corner#*:}.spef \
		CHECK_ARRIVAL_FILE=$(3)/clock_arrival_$${corner%%:*}.txt SRAM_VIEWS=$(FLOW_BUILD)/views \
			$(OPENROAD) scripts/clock_skew.tcl > $(3)/clock_arrival_$${corner%%:*}.log; \
		test -s $(3)/clock_arrival_$${corner%%:*}.txt || exit 1; \
	done
	rm $(3)/clock_arrival_*.log
endef

$(STAMPS)/views.digest: FORCE $(STAMPS)/trim.digest
	$(call write_digest,scripts/clock_skew.tcl flow/clock_offsets.txt,cat $(STAMPS)/trim.digest)

$(STAMPS)/views.done: $(STAMPS)/views.digest $(STAMPS)/trim.done $(STAMPS)/revb_parasitics.done
	$(ORFS) FLOW_VARIANT=trim CORNERS=slow do-generate_abstract
	$(ORFS) FLOW_VARIANT=trim CORNERS=fast do-generate_abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TRIM_RESULTS)/6_final.gds $(TRIM_RESULTS)/6_final.v $(HANDOFF)/
	cp $(TRIM_RESULTS)/mser.lef $(TRIM_RESULTS)/mser_slow.lib $(TRIM_RESULTS)/mser_fast.lib $(HANDOFF)/
	cp $(REVB_PARASITICS)/parasitics/*.spef $(MSER_FUNC_SDC) $(MSER_SHIFT_SDC) $(HANDOFF)/
	$(call write_clock_arrival,$(FLOW_BUILD)/final.odb,$(REVB_PARASITICS)/parasitics,$(HANDOFF))
	touch $@

# Revision B's views, with signoff's parasitics of its own database
HANDOFF_REVB = $(FLOW_BUILD)/handoff_revb
REVB_FINAL_PARASITICS = $(FLOW_BUILD)/revb_final_signoff

$(STAMPS)/views_revb.digest: FORCE $(STAMPS)/revb_trim.digest
	$(call write_digest,scripts/clock_skew.tcl flow/clock_offsets.txt,cat $(STAMPS)/revb_trim.digest)

$(STAMPS)/views_revb.done: $(STAMPS)/views_revb.digest $(STAMPS)/revb_trim.done
	$(SIGNOFF_REVB) --only parasitics -j 4 --out $(REVB_FINAL_PARASITICS)
	$(ORFS) FLOW_VARIANT=revb_trim CORNERS=slow do-generate_abstract
	$(ORFS) FLOW_VARIANT=revb_trim CORNERS=fast do-generate_abstract
	rm -rf $(HANDOFF_REVB)
	mkdir -p $(HANDOFF_REVB)
	cp $(REVB_TRIM_RESULTS)/6_final.gds $(REVB_TRIM_RESULTS)/6_final.v $(HANDOFF_REVB)/
	cp $(REVB_TRIM_RESULTS)/mser.lef $(REVB_TRIM_RESULTS)/mser_slow.lib $(REVB_TRIM_RESULTS)/mser_fast.lib $(HANDOFF_REVB)/
	cp $(REVB_FINAL_PARASITICS)/parasitics/*.spef $(MSER_FUNC_SDC) $(MSER_SHIFT_SDC) $(HANDOFF_REVB)/
	$(call write_clock_arrival,$(FLOW_BUILD)/revb.odb,$(REVB_FINAL_PARASITICS)/parasitics,$(HANDOFF_REVB))
	touch $@

.PHONY: synth floorplan place-gp place cts grt route finish eco trim final views views-revb
views: $(STAMPS)/views.done $(STAMPS)/views_revb.done
views-revb: $(STAMPS)/views_revb.done
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place-gp: $(STAMPS)/place_gp.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/final.done
eco: $(STAMPS)/eco.done
trim final: $(STAMPS)/trim.done

# CI: through global placement, then the constraint and floorplan checks
.PHONY: ci-place check-setup check-floorplan
ci-place: check-setup check-floorplan

check-setup: $(STAMPS)/place_gp.done
	for sdc in $(MSER_FUNC_SDC) $(MSER_SHIFT_SDC); do \
		CHECK_DB=$(FLOW_BUILD)/placed.odb CHECK_SDC=$$sdc SRAM_VIEWS=$(FLOW_BUILD)/views \
			$(OPENROAD) flow/check_setup.tcl || exit 1; \
	done

# At global placement the clock tree, repair buffers and antenna diodes are
# still to come: run full-3 grew from 0.553 to 0.620 mm2 of cells after it,
# about 1.1 points of utilization on the fixed core, so the placed design
# may sit 3 points under the target. The final database is held to 47 to
# 49 % (floorplan-final).
check-floorplan: $(STAMPS)/place_gp.done
	CHECK_DB=$(FLOW_BUILD)/placed.odb UTIL_MIN=45 $(OPENROAD) scripts/check_floorplan.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

SIGNOFF = signoff run signoff/mser.toml

.PHONY: model-test function early ci signoff cycles
model-test:
	cd model && python3 -m pytest -q test_model.py

cycles:
	cd model && python3 cycle_report.py

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mser_function

# Stand-in for the two proofs that the mutant check leaves undecided. Each
# hand-made mutant in tests/cases/mutants runs beside the real mser through
# every run of the signoff bench, and the control must show a difference.
MUTANT_TWINS ?= tests/cases/mutants/twins.txt

.PHONY: mutant-twins
mutant-twins:
	python3 -B scripts/mutant_twins.py --list $(MUTANT_TWINS) --build build/mutant_twins -j 4

early: $(STAMPS)/place_gp.done
	$(SIGNOFF) --early $(FLOW_BUILD)/placed.odb -j 4 --out build/signoff/mser_early

ci: model-test function mutant-twins four-state ci-place early

# The project's own checks run after signoff, whose parasitics the skew
# check reads, and all of them run even when one fails. Revision B follows
# the base, and its layout is built there, so that a failing ECO does not
# stop the base's checks.
SIGNOFF_REVB = signoff run signoff/mser_revb.toml

.PHONY: signoff-base signoff-revb
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run. With make -j2
# the base's signoff run overlaps revision B's ECO, at 6 and 8 threads.
signoff: signoff-base signoff-revb

signoff-base: $(STAMPS)/trim.done
	status=0; \
	$(SIGNOFF) -j 3 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-revb: $(STAMPS)/revb_trim.done
	status=0; \
	$(SIGNOFF_REVB) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks-revb || status=1; \
	exit $$status

# Transfer cycles that the reset sweep hits, by a monitor inside the design.
# The bench runs as in signoff's bench check, but in Icarus, so it starts
# from unknown values where Verilator draws random ones.
RESET_SWEEP_SRC ?= .
RESET_SWEEP_COVER_BUILD ?= build/reset_sweep_cover
RESET_SWEEP_ARGS ?= +test=reset_sweep +seed=41 +pclk_phase_ps=15875

.PHONY: reset-sweep-cover
reset-sweep-cover:
	RESET_SWEEP_COVER_BUILD=$(RESET_SWEEP_COVER_BUILD) scripts/reset_sweep_cover.sh $(RESET_SWEEP_SRC) $(RESET_SWEEP_ARGS)

# -----------------------------------------------------------------------------
# Own checks: what signoff does not measure
# -----------------------------------------------------------------------------

# The same checks serve revision B (own-checks-revb), with its database,
# sources and parasitics.
FINAL_STAMP ?= $(STAMPS)/trim.done
FINAL_DB ?= $(FLOW_BUILD)/final.odb
FOUR_STATE_RTL ?= rtl
FOUR_STATE_BUILD ?= build/four_state

.PHONY: own-checks own-checks-revb floorplan-final four-state status-reset clock-skew scan-shift
own-checks: floorplan-final four-state status-reset clock-skew scan-shift reset-sweep-cover

own-checks-revb: $(STAMPS)/revb_trim.done
	$(MAKE) --no-print-directory -k own-checks FINAL_STAMP=$(STAMPS)/revb_trim.done FINAL_DB=$(FLOW_BUILD)/revb.odb \
		FOUR_STATE_RTL=$(REVB_SRC)/rtl FOUR_STATE_BUILD=build/four_state_revb \
		STATUS_RESET_BUILD=build/status_reset_revb \
		SKEW_PARASITICS=build/signoff/mser_revb/parasitics SCAN_DIR=$(FLOW_BUILD)/scan_revb \
		RESET_SWEEP_SRC=$(REVB_SRC) RESET_SWEEP_COVER_BUILD=build/reset_sweep_cover_revb \
		RESET_SWEEP_ARGS="+test=revb_reset +seed=8 +pclk_phase_ps=29950 +then=reset_sweep"

floorplan-final: $(FINAL_STAMP)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl

four-state:
	FOUR_STATE_BUILD=$(FOUR_STATE_BUILD) scripts/four_state.sh $(FOUR_STATE_RTL)

# A status event sent just before a core reset must still reach STATUS.
STATUS_RESET_BUILD ?= build/status_reset

status-reset:
	STATUS_RESET_BUILD=$(STATUS_RESET_BUILD) scripts/status_reset.sh $(FOUR_STATE_RTL)

# Skew and insertion delay at each corner, with the parasitics that signoff
# extracted
SKEW_PARASITICS ?= build/signoff/mser/parasitics

clock-skew: $(FINAL_STAMP)
	status=0; \
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
		CHECK_DB=$(FINAL_DB) CHECK_CORNER=$${corner%%:*} \
		CHECK_SPEF=$(SKEW_PARASITICS)/$${corner#*:}.spef SRAM_VIEWS=$(FLOW_BUILD)/views \
			$(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

# Chain trace and shift simulation of the final database
SCAN_DIR ?= $(FLOW_BUILD)/scan

scan-shift: $(FINAL_STAMP)
	SCAN_DB=$(FINAL_DB) SCAN_DIR=$(SCAN_DIR) $(OPENROAD) scripts/scan_chains.tcl
	python3 -B scripts/scan_shift.py $(SCAN_DIR)

# Hand-off views against the port table and the port budgets, each corner
# and mode in a session of its own
VIEWS_DIR ?= $(HANDOFF)

.PHONY: views-check
views-check:
	status=0; \
	for corner in slow fast; do \
		for sdc in $(MSER_FUNC_SDC) $(MSER_SHIFT_SDC); do \
			VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_SDC=$$sdc VIEWS_RESET_CLOCKS="$(VIEWS_RESET_CLOCKS)" \
				$(OPENROAD) scripts/check_views.tcl || status=1; \
		done; \
	done; \
	exit $$status

.PHONY: views-check-revb
views-check-revb:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(HANDOFF_REVB)

# Cells by unit, from a hierarchical synthesis
.PHONY: unit-cells
unit-cells:
	scripts/unit_cells.sh

# Layout picture of the newest database, for the README
PICTURE_DB ?= $(lastword $(sort $(wildcard $(ORFS_RESULTS)/[2-6]_*.odb)))
.PHONY: picture
picture:
	PNG_DB=$(PICTURE_DB) PNG_DEF=$(FLOW_BUILD)/picture.def $(OPENROAD) scripts/layout_def.tcl
	PNG_DEF=$(FLOW_BUILD)/picture.def PNG_OUT=doc/layout.png \
	PNG_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_BUILD)/views/*.lef)" \
	klayout -zz -r scripts/layout_png.py
