SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD := openroad -no_init -no_splash -exit

export FLOW_DIR SYNTH_DIR RTL_FILES
export TMPDIR := /tmp

.PHONY: all synth floorplan place clean FORCE ci test function rules early model

all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# slow corner, LVT
SLOW_LIBS := \
	$(SYNTH_DIR)/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

$(SYNTH_DIR)/lib/%.lib: $(NLDM)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< >$@

$(SYNTH_DIR)/lib/%.lib: $(NLDM)/%.lib
	mkdir -p $(@D)
	cp $< $@

# Each stage runs when the hash of its scripts and inputs changes. The stamps are remade on every call and keep their
# date while the hash holds.
$(FLOW_DIR)/synth.stamp: FORCE
	scripts/stamp.sh $@ flow/synth.tcl $(RTL_FILES)

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
	  flow/scan.tcl constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/place.tcl flow/slices.tcl flow/chains.tcl flow/pins.tcl \
	  flow/report.tcl constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

# synthesis
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp $(SLOW_LIBS)
	mkdir -p $(FLOW_DIR)/logs
	NETLIST=$@ yosys -q -l $(FLOW_DIR)/logs/1_synth.log -c flow/synth.tcl

# floorplan, power grid and scan flops
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_floorplan.log

# placement and scan chains
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log

# checks that CI runs
# The function checks and the flow are independent, so 'make -j2 ci' runs them side by side.
SIGNOFF_OUT ?= build/signoff

ci test: function rules early

function:
	signoff run signoff/verden_sra.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

rules: $(FLOW_DIR)/3_place.odb
	ODB=$< CHAINS=$(FLOW_DIR)/scan_chains.txt SLICES=$(FLOW_DIR)/slice_columns.txt \
	  $(OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_rules.log
	scripts/check_rules_bad.sh $< 2>&1 | tee $(FLOW_DIR)/logs/check_rules_bad.log

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/verden_sra.toml --early $<

# protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

FORCE:
