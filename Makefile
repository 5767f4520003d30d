FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
WORK_HOME    := $(CURDIR)/build

# BLOCKS
# dru is the released block at 64 segment-table entries, dru128 the derivative at 128. Every target below acts on BLOCK, and ci and signoff take both in turn.
BLOCKS       := dru dru128
BLOCK        ?= dru
CONFIG_dru    = flow/config.mk
CONFIG_dru128 = flow/config.mk flow/dru128.mk
DESIGN_CONFIG = $(CURDIR)/$(lastword $(CONFIG_$(BLOCK)))
TOP_dru       = design.json
TOP_dru128    = designs/dru128.json
RESULTS      := $(WORK_HOME)/results/asap7/$(BLOCK)/$(FLOW_VARIANT)
REPORTS      := $(WORK_HOME)/reports/asap7/$(BLOCK)/$(FLOW_VARIANT)
VIEWS        := $(WORK_HOME)/views/$(BLOCK)
OPENROAD     ?= openroad
# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
RUN_OPENROAD  = $(OPENROAD) -exit -no_splash -no_init

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
STOCK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(STOCK_DONT_USE) SDF*
# From the clock tree on, the HB delay cells are free for hold repair. HB4xp67 gives about 34 ps at FF for 1.4 times the area of a BUFx2, which gives 13.
HOLD_DONT_USE  = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
ORFS_BACK_END = $(ORFS) DONT_USE_CELLS="$(STOCK_DONT_USE)"
ORFS_HOLD     = $(ORFS) DONT_USE_CELLS="$(HOLD_DONT_USE)"

.PHONY: ci ci-block bench clock-gates hold-buffers hold-causes early synth floorplan place cts route finish recover signoff signoff-block signoff-base signoff-checks \
	views view-readback picture layout-checks ci-flow check-floorplan check-scan vt-mix timing-place clock-tree timing-final labeler-loop unit-sizes elapsed clean

# Runs a target for each block in turn, and fails at the end if any block failed.
define each_block
	@failed=""; \
	for block in $(BLOCKS); do \
		$(MAKE) --no-print-directory $(1) BLOCK=$$block || failed="$$failed $$block"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $(1): failed:$$failed"; exit 1; fi; \
	echo "make $(1): passed for $(BLOCKS)"
endef

# CONTINUOUS INTEGRATION
ci:
	$(call each_block,ci-block)

ci-block: bench clock-gates ci-flow early

bench:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(BLOCK)-bench -j $(NUM_CORES)

# The bench's runs again, with a checker of the bank clock gates bound into dru.
clock-gates:
	DESIGN_JSON=$(TOP_$(BLOCK)) tests/clock_gates/run_clock_gates.sh build/clock_gates/$(BLOCK)

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/$(BLOCK).toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/$(BLOCK)-early -j $(NUM_CORES)

# FLOW STAGES
synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS_BACK_END) floorplan

$(RESULTS)/3_3_place_gp.odb: floorplan
	$(ORFS_BACK_END) $@

place: floorplan
	$(ORFS_BACK_END) place

cts: place
	$(ORFS_HOLD) cts

route: cts
	$(ORFS_HOLD) route

finish: route
	$(ORFS_HOLD) finish

# VT RECOVERY AND HOLD ECO
# The routed database is copied to its own variant. Cells first move between Vt twins only, back to RVT where setup allows and faster where slew needs it, and the twins share their footprints, so the wires stay as they are. A routing ECO then puts RVT buffers in front of any data pin that still misses hold, so the clock tree keeps its cells. The variant is reported and streamed again, and it is the database that is signed off and handed over.
RECOVERED := $(WORK_HOME)/results/asap7/$(BLOCK)/recovered

recover: finish
	$(MAKE) --no-print-directory $(RECOVERED)/6_final.gds

$(RECOVERED)/6_final.gds: $(RESULTS)/6_final.odb flow/load_routed.tcl flow/vt_recover.tcl flow/hold_eco.tcl
	mkdir -p $(RECOVERED)
	PROJECT_DIR=$(CURDIR) ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef OUT=$(RECOVERED)/6_0_vt.odb \
		$(RUN_OPENROAD) -threads $(NUM_CORES) flow/vt_recover.tcl
	PROJECT_DIR=$(CURDIR) ODB=$(RECOVERED)/6_0_vt.odb SPEF=$(RESULTS)/6_final.spef OUT=$(RECOVERED)/6_1_fill.odb \
		$(RUN_OPENROAD) -threads $(NUM_CORES) flow/hold_eco.tcl
	cp $(RESULTS)/6_final.sdc $(RECOVERED)/6_1_fill.sdc
	cp $(RESULTS)/scan_chains.txt $(RECOVERED)/scan_chains.txt
	$(ORFS_HOLD) FLOW_VARIANT=recovered do-6_report do-gds

# SIGN-OFF
# Every check runs on the recovered database, and the target fails at the end if any of them failed. signoff-base judges the routed database ahead of the Vt stage. Both blocks are built one after the other, since two detailed routes at once would need about 42 GB.
signoff:
	$(call each_block,signoff-block)

signoff-block: recover
	$(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=recovered

signoff-base: finish
	$(MAKE) --no-print-directory signoff-checks FLOW_VARIANT=base SIGNOFF_OUT=build/signoff/$(BLOCK)-base

SIGNOFF_OUT ?= build/signoff/$(BLOCK)

# An own check that fails counts as open, not failed, when signoff/pending lists it as own/BLOCK/CHECK, as sign-off treats its own pending rows.
signoff-checks:
	@failed=""; \
	signoff run signoff/$(BLOCK).toml -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) -j $(NUM_CORES) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory layout-checks FLOW_VARIANT=$(FLOW_VARIANT) OWN_FAILED=$(WORK_HOME)/own_failed_$(BLOCK).txt \
		|| failed="$$failed layout-checks"; \
	open=""; \
	for check in $$(cat $(WORK_HOME)/own_failed_$(BLOCK).txt 2>/dev/null); do \
		if grep -q "^own/$(BLOCK)/$$check[[:space:]]" signoff/pending; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	done; \
	[ -n "$$open" ] && echo "make signoff ($(BLOCK)): open, listed in signoff/pending:$$open"; \
	failed=$$(echo "$$failed" | sed 's/ layout-checks//'); \
	if [ -n "$$failed" ]; then echo "make signoff ($(BLOCK)): failed:$$failed"; exit 1; fi; \
	echo "make signoff ($(BLOCK)): sign-off and own checks passed or open"

OWN_FAILED ?= $(WORK_HOME)/own_failed_$(BLOCK).txt

layout-checks:
	@failed=""; \
	rm -f $(OWN_FAILED); \
	$(RUN_OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/6_final.odb $(FLOOR_CONFIGS) || failed="$$failed floorplan"; \
	$(RUN_OPENROAD) -python scripts/check_scan.py $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.txt || failed="$$failed scan"; \
	$(RUN_OPENROAD) -python scripts/vt_mix.py $(RESULTS)/6_final.odb || failed="$$failed vt-mix"; \
	for corner in slow fast typical; do \
		CORNER=$$corner ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
			$(RUN_OPENROAD) scripts/clock_tree.tcl || failed="$$failed clock-tree-$$corner"; \
	done; \
	for mode in func shift; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
			$(RUN_OPENROAD) scripts/final_timing.tcl || failed="$$failed timing-$$mode-$$corner"; \
	done; done; \
	$(OWN_SIM_ENV) RESET_SIM_OUT=$(WORK_HOME)/reset_sim/$(BLOCK) \
		tests/reset_sim/run_reset_sim.sh $(RESULTS)/6_final.v || failed="$$failed reset-sim"; \
	$(OWN_SIM_ENV) SCAN_SHIFT_OUT=$(WORK_HOME)/scan_shift/$(BLOCK) \
		tests/scan_shift/run_scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt || failed="$$failed scan-shift"; \
	echo $$failed > $(OWN_FAILED); \
	if [ -n "$$failed" ]; then echo "layout checks failed:$$failed"; exit 1; fi

# Own checks read the block's flow settings, top module and RTL list.
FLOOR_CONFIGS = $(foreach config,$(CONFIG_$(BLOCK)),--config $(config))
OWN_SIM_ENV   = DESIGN_JSON=$(TOP_$(BLOCK)) TOP=$(BLOCK)

# The feed points follow the M9 straps, so they are written again from each new grid. The grid is complete after the floorplan.
power-sources:
	$(RUN_OPENROAD) -python scripts/bump_sources.py $(RESULTS)/2_floorplan.odb signoff/$(BLOCK).power.toml

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own, so the fast view keeps the fast clock-to-output times. The port slews that it is written at are measured in a session before it.
views: recover
	mkdir -p $(VIEWS)
	cp $(RECOVERED)/6_final.gds $(VIEWS)/$(BLOCK).gds
	cp $(RECOVERED)/6_final.v $(VIEWS)/$(BLOCK).v
	cp $(RECOVERED)/6_final.spef $(VIEWS)/$(BLOCK).spef
	cp constraints/dru_func.sdc constraints/dru_shift.sdc $(VIEWS)/
	$(RUN_OPENROAD) -python scripts/vt_mix.py $(RECOVERED)/6_final.odb > $(VIEWS)/$(BLOCK)_vt_mix.rpt
	ODB=$(RECOVERED)/6_final.odb $(RUN_OPENROAD) scripts/leakage.tcl >> $(VIEWS)/$(BLOCK)_vt_mix.rpt
	BLOCK=$(BLOCK) VIEW=lef ODB=$(RECOVERED)/6_final.odb OUT=$(VIEWS)/$(BLOCK).lef $(RUN_OPENROAD) scripts/views.tcl
	for corner in slow fast; do \
		BLOCK=$(BLOCK) VIEW=slews CORNER=$$corner ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef OUT=$(VIEWS)/view_slews_$$corner.tcl \
			$(RUN_OPENROAD) scripts/views.tcl || exit 1; \
		BLOCK=$(BLOCK) VIEW=lib CORNER=$$corner ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef SLEWS=$(VIEWS)/view_slews_$$corner.tcl \
			OUT=$(VIEWS)/$(BLOCK)_$$corner.lib $(RUN_OPENROAD) scripts/views.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory view-readback

# VIEW READ-BACK
# A one-instance top times the block from its views, once through LEF and Liberty and once flat from the netlist and SPEF, against the block's own timing. sta reads the flat form, because openroad's read_spef -path does not annotate below the instance.
READBACK = $(VIEWS)/readback
NOTES_dru    = doc/integration.rst
NOTES_dru128 = doc/dru128_integration.rst

view-readback:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	for corner in slow fast; do \
		BLOCK=$(BLOCK) NOTES=$(NOTES_$(BLOCK)) FORM=block CORNER=$$corner VIEWS=$(VIEWS) OUT_DIR=$(READBACK) ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef \
			$(RUN_OPENROAD) scripts/view_readback.tcl > $(READBACK)/block.$$corner.log 2>&1 || exit 1; \
		BLOCK=$(BLOCK) NOTES=$(NOTES_$(BLOCK)) FORM=abstract CORNER=$$corner VIEWS=$(VIEWS) OUT_DIR=$(READBACK) FLOW_HOME=$(FLOW_HOME) \
			$(RUN_OPENROAD) scripts/view_readback.tcl > $(READBACK)/abstract.$$corner.log 2>&1 || exit 1; \
		BLOCK=$(BLOCK) NOTES=$(NOTES_$(BLOCK)) FORM=flat CORNER=$$corner VIEWS=$(VIEWS) OUT_DIR=$(READBACK) FLOW_HOME=$(FLOW_HOME) \
			sta -exit -no_splash -no_init scripts/view_readback.tcl > $(READBACK)/flat.$$corner.log 2>&1 || exit 1; \
	done
	BLOCK=$(BLOCK) NOTES=$(NOTES_$(BLOCK)) FORM=compare VIEWS=$(VIEWS) OUT_DIR=$(READBACK) tclsh scripts/view_readback.tcl > $(READBACK)/compare.txt; \
		status=$$?; cat $(READBACK)/compare.txt; exit $$status

# HOLD BUFFERS
# Counts the hold buffers of the recovered database by insertion stage, endpoint, clock pair and mode.
hold-buffers: recover
	mkdir -p $(VIEWS)
	ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef CTS_ODB=$(RESULTS)/4_1_cts.odb \
		$(RUN_OPENROAD) scripts/hold_buffers.tcl > $(VIEWS)/hold_buffers.txt; \
		status=$$?; cat $(VIEWS)/hold_buffers.txt; exit $$status

# HOLD CAUSES
# Macro clock arrivals and slacks at SS and FF, scan hops by clock branch pair, and hold slack on estimated against routed wires, all at the recovered database.
hold-causes: recover
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef \
			$(RUN_OPENROAD) scripts/macro_clocks.tcl > $(VIEWS)/macro_clocks_$$corner.txt || exit 1; \
	done
	CORNER=fast ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef \
		$(RUN_OPENROAD) scripts/scan_hops.tcl > $(VIEWS)/scan_hops.txt
	CORNER=fast ODB=$(RECOVERED)/6_final.odb SPEF=$(RECOVERED)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		$(RUN_OPENROAD) scripts/hold_estimate.tcl > $(VIEWS)/hold_estimate.txt
	tail -n 12 $(VIEWS)/macro_clocks_slow.txt $(VIEWS)/macro_clocks_fast.txt $(VIEWS)/scan_hops.txt $(VIEWS)/hold_estimate.txt

# LAYOUT PICTURE
# The README's pictures are generated from the recovered databases.
PICTURE_dru    = doc/images/routed.png
PICTURE_dru128 = doc/images/dru128_routed.png

picture: recover
	python3 scripts/layout_picture.py $(RECOVERED)/6_final.odb $(PICTURE_$(BLOCK))

# CHECKS
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(RUN_OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb $(FLOOR_CONFIGS)
	$(RUN_OPENROAD) -python scripts/check_scan.py $(RESULTS)/3_3_place_gp.odb $(RESULTS)/scan_chains.txt
	$(RUN_OPENROAD) -python scripts/vt_mix.py $(RESULTS)/3_3_place_gp.odb
	ODB=$(RESULTS)/3_3_place_gp.odb $(RUN_OPENROAD) scripts/place_timing.tcl

check-floorplan:
	$(RUN_OPENROAD) -python scripts/check_floorplan.py $(RESULTS)/3_place.odb $(FLOOR_CONFIGS)

check-scan:
	$(RUN_OPENROAD) -python scripts/check_scan.py $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.txt

vt-mix:
	$(RUN_OPENROAD) -python scripts/vt_mix.py $(RESULTS)/3_place.odb

timing-place:
	ODB=$(RESULTS)/3_place.odb $(RUN_OPENROAD) scripts/place_timing.tcl

clock-tree:
	for corner in slow fast typical; do \
		CORNER=$$corner ODB=$(RESULTS)/4_cts.odb $(RUN_OPENROAD) scripts/clock_tree.tcl || exit 1; \
	done

timing-final:
	for mode in func shift; do for corner in slow fast; do \
		MODE=$$mode CORNER=$$corner ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
			$(RUN_OPENROAD) scripts/final_timing.tcl || exit 1; \
	done; done

# Cells, flops and area by unit of both blocks, from a hierarchical synthesis of each in a variant of its own. The flat netlist keeps no module boundaries, and the hierarchical one is larger, since it optimizes no logic across them.
unit-sizes:
	for block in $(BLOCKS); do \
		$(MAKE) --no-print-directory synth BLOCK=$$block FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 || exit 1; \
	done
	python3 scripts/unit_sizes.py $(foreach block,$(BLOCKS),$(block)=$(WORK_HOME)/reports/asap7/$(block)/hier/synth_stat.txt)

# Slack of the labeler's one-cycle loop at SS, with its leaves and clock arrivals, at placement, after the tree and routed.
labeler-loop:
	CORNER=slow ODB=$(RESULTS)/3_place.odb $(RUN_OPENROAD) scripts/labeler_loop.tcl
	CORNER=slow ODB=$(RESULTS)/4_cts.odb $(RUN_OPENROAD) scripts/labeler_loop.tcl
	CORNER=slow ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef $(RUN_OPENROAD) scripts/labeler_loop.tcl

elapsed:
	@$(ORFS) elapsed

clean:
	rm -rf $(WORK_HOME)/results/asap7/$(BLOCK)/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/$(BLOCK)/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/$(BLOCK)/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/$(BLOCK)/$(FLOW_VARIANT)
