FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
WORK_HOME    := $(CURDIR)/build
RESULTS      := $(WORK_HOME)/results/asap7/dru/$(FLOW_VARIANT)
OPENROAD     ?= openroad

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
STOCK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE = $(STOCK_DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: ci bench early synth floorplan place ci-flow check-floorplan vt-mix timing-place elapsed clean

# CONTINUOUS INTEGRATION
ci: bench ci-flow early

bench:
	signoff run signoff/dru.toml --only lock,design,bench,mutants --out build/signoff/bench -j $(NUM_CORES)

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/dru.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(NUM_CORES)

# FLOW STAGES
synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(STOCK_DONT_USE)" floorplan

$(RESULTS)/3_3_place_gp.odb: floorplan
	$(ORFS) DONT_USE_CELLS="$(STOCK_DONT_USE)" $@

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(STOCK_DONT_USE)" place

# CHECKS
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -exit -no_splash -no_init -python scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb
	$(OPENROAD) -exit -no_splash -no_init -python scripts/vt_mix.py $(RESULTS)/3_3_place_gp.odb
	ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) -exit -no_splash -no_init scripts/place_timing.tcl

check-floorplan:
	$(OPENROAD) -exit -no_splash -no_init -python scripts/check_floorplan.py $(RESULTS)/3_place.odb

vt-mix:
	$(OPENROAD) -exit -no_splash -no_init -python scripts/vt_mix.py $(RESULTS)/3_place.odb

timing-place:
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) -exit -no_splash -no_init scripts/place_timing.tcl

elapsed:
	@$(ORFS) elapsed

clean:
	rm -rf $(WORK_HOME)/results/asap7/dru/$(FLOW_VARIANT) $(WORK_HOME)/logs/asap7/dru/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/asap7/dru/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/dru/$(FLOW_VARIANT)
