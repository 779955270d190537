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

.PHONY: drc-coverage eco-src eco-synth eco-edit-proof eco-final eco-gds eco-views eco-views-commit eco-checks eco-signoff eco-function all synth floorplan place cts grt clock-route route eco final gds views views-commit clean FORCE ci test function rules early model picture scan-shift reset-sim clock-report cell-share liberty-check final-rules signoff

all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
clock-route: $(FLOW_DIR)/5_2_clock.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# slow corner, LVT
SLOW_LIBS := \
	$(SYNTH_DIR)/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
	$(SYNTH_DIR)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# fast corner, LVT, for hold from the clock tree on
FAST_LIBS := \
	$(SYNTH_DIR)/lib_fast/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib \
	$(SYNTH_DIR)/lib_fast/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib \
	$(SYNTH_DIR)/lib_fast/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib \
	$(SYNTH_DIR)/lib_fast/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib \
	$(SYNTH_DIR)/lib_fast/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib

$(SYNTH_DIR)/lib_fast/%.lib: $(NLDM)/%.lib.gz
	mkdir -p $(@D)
	gunzip -c $< >$@

$(SYNTH_DIR)/lib_fast/%.lib: $(NLDM)/%.lib
	mkdir -p $(@D)
	cp $< $@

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

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/cts.tcl flow/cts_repair.tcl flow/report.tcl \
	  constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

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

# clock tree, then setup and hold repair
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp $(FAST_LIBS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_1_tree.log
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log

# global route and repair
$(FLOW_DIR)/grt.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/grt.tcl flow/report.tcl constraints/verden_sra.func.sdc \
	  constraints/verden_sra.common.sdc

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.stamp
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_1_grt.log

# antennas and the clock nets above the leaves, each router pass in a session of its own and the clock repair up to
# three times
$(FLOW_DIR)/clock_route.stamp: $(FLOW_DIR)/5_1_grt.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/clock_wires.tcl flow/clock_route.tcl flow/clock_repair.tcl \
	  constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(FLOW_DIR)/5_2_clock.odb: $(FLOW_DIR)/clock_route.stamp
	$(OPENROAD) flow/clock_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_clock.log
	for pass in 1 2 3; do \
	  $(OPENROAD) flow/clock_repair.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_2_clock_repair_$$pass.log; \
	done

# signal route and fill
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/5_2_clock.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/clock_wires.tcl flow/clock_spacing.tcl flow/route.tcl \
	  constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route.log

# setup and hold repair on the extracted wires of the routed design
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/slvt.tcl flow/clock_wires.tcl flow/clock_spacing.tcl flow/extract.tcl \
	  flow/eco.tcl flow/report.tcl constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.stamp $(FAST_LIBS)
	ODB=$(FLOW_DIR)/5_route.odb SPEF=$(FLOW_DIR)/5_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(FLOW_DIR)/logs/5_2_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_eco.log

# extraction of the repaired design
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/5_3_eco.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/slvt.tcl flow/extract.tcl flow/final.tcl flow/report.tcl \
	  constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	ODB=$(FLOW_DIR)/5_3_eco.odb SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(FLOW_DIR)/logs/6_1_extract.log
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log

# GDS, merged with the cell layouts by the platform's stream script
# The fakeram macros have no layout, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(FLOW_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=verden_sra -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(FLOW_DIR)/logs/6_gds.log

# hand-off views: GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF and SDC
# The slow session writes the views that do not depend on the corner as well.
TEXT_VIEWS := $(addprefix $(FLOW_DIR)/views/verden_sra,.lef _slow.lib _fast.lib .sdc)
SLOW_VIEWS := $(addprefix $(FLOW_DIR)/views/verden_sra,_slow.lib .lef .sdc .v .spef .gds)
VIEWS := $(SLOW_VIEWS) $(FLOW_DIR)/views/verden_sra_fast.lib

views: $(VIEWS)

$(FLOW_DIR)/views.stamp: $(FLOW_DIR)/6_final.gds FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/views.tcl constraints/verden_sra.func.sdc \
	  constraints/verden_sra.common.sdc

$(SLOW_VIEWS) &: $(FLOW_DIR)/views.stamp
	CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views_slow.log

$(FLOW_DIR)/views/verden_sra_fast.lib: $(FLOW_DIR)/views.stamp
	CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views_fast.log

# committed copies of the text views, which sign-off compares with the ones just built
views-commit: $(TEXT_VIEWS)
	mkdir -p views
	cp $^ views/

# release 1.2: the frame counter, as an ECO on release 1.1's final database
# The patches apply to a copy of the sources, so rtl/ and tb/ stay release 1.1's.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(ECO_DIR)/src.stamp: FORCE
	scripts/stamp.sh $@ design.json $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) <$$patch; \
	done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' design.json >$@

eco-src: $(ECO_DIR)/design.json

# the patched sources synthesized with the block's script, the reference for equivalence
ECO_FLOW := $(ECO_DIR)/flow
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_FLOW)/synth.stamp: $(ECO_DIR)/design.json FORCE
	scripts/stamp.sh $@ flow/synth.tcl $(ECO_DIR)/design.json $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/synth.stamp $(SLOW_LIBS)
	mkdir -p $(ECO_FLOW)/logs $(ECO_SYNTH)
	ln -sfn ../../synth/lib $(ECO_SYNTH)/lib
	RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" SYNTH_DIR=$(ECO_SYNTH) NETLIST=$@ \
	  yosys -q -l $(ECO_FLOW)/logs/1_synth.log -c flow/synth.tcl

# the edit, mapped with the same settings
$(ECO_FLOW)/edit.stamp: FORCE
	scripts/stamp.sh $@ eco/frame_count_edit.sv eco/edit_synth.tcl

$(ECO_FLOW)/edit.json: $(ECO_FLOW)/edit.stamp $(SLOW_LIBS)
	mkdir -p $(ECO_FLOW)/logs
	ECO_FLOW_DIR=$(ECO_FLOW) yosys -q -l $(ECO_FLOW)/logs/edit_synth.log -c eco/edit_synth.tcl

eco-synth: $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/edit.json

# proof of the edit: release 1.1's synthesized netlist with the edit against the patched synthesis, on the D inputs
# of every register that the change adds or feeds, then once on a copy with two counter bits swapped, which must fail
eco-edit-proof: $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/edit.json
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	for bad in 0 1; do \
	  FLOW_DIR=$(ECO_FLOW) NETLIST=$(FLOW_DIR)/1_synth.v EDIT_JSON=$(ECO_FLOW)/edit.json BAD=$$bad \
	    EDITED=$(ECO_FLOW)/edit_proof_$$bad.v $(OPENROAD) eco/edit_check.tcl >$(ECO_FLOW)/logs/edit_check_$$bad.log 2>&1 || \
	    { tail -5 $(ECO_FLOW)/logs/edit_check_$$bad.log; exit 1; }; \
	  if REFERENCE=$(ECO_FLOW)/1_synth.v EDITED=$(ECO_FLOW)/edit_proof_$$bad.v REPORT=$(ECO_FLOW)/reports/edit_proof_$$bad.rpt \
	      yosys -q -l $(ECO_FLOW)/logs/edit_proof_$$bad.log -c eco/edit_equiv.tcl >/dev/null 2>&1; then \
	    proved=1; \
	  else \
	    proved=0; \
	  fi; \
	  if [ $$bad = 0 ] && [ $$proved = 0 ]; then \
	    tail -5 $(ECO_FLOW)/logs/edit_proof_0.log; echo "FAIL edit proof: the edit does not match the patched RTL"; exit 1; \
	  fi; \
	  if [ $$bad = 1 ] && [ $$proved = 1 ]; then \
	    echo "FAIL edit proof: the copy with two counter bits swapped was proved as well"; exit 1; \
	  fi; \
	done; \
	echo "PASS edit proof: $$(grep -ho '[0-9]* are proven and [0-9]* are unproven' $(ECO_FLOW)/reports/edit_proof_0.rpt)," \
	  "the copy with two counter bits swapped is rejected"

# the edit on release 1.1's final database: placement into the fill, clock, scan stitching and the incremental route
$(ECO_FLOW)/edit_route.stamp: $(FLOW_DIR)/6_final.odb $(ECO_FLOW)/edit.json FORCE
	scripts/stamp.sh $@ $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt $(ECO_FLOW)/edit.json eco/frame_count.tcl \
	  eco/edit.tcl flow/setup.tcl flow/clock_wires.tcl flow/clock_spacing.tcl

$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/edit_route.stamp
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_DIR=$(ECO_FLOW) START_ODB=$(FLOW_DIR)/6_final.odb START_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  EDIT_JSON=$(ECO_FLOW)/edit.json $(OPENROAD) eco/frame_count.tcl 2>&1 | tee $(ECO_FLOW)/logs/5_route.log

# the ECO's timing repair (release 1.1's ECO stage with LVT hold buffers and no RVT swap), and the block's extraction,
# final stage, GDS and views, on the ECO's folder
$(ECO_FLOW)/eco.stamp: $(ECO_FLOW)/5_route.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/slvt.tcl flow/clock_wires.tcl flow/clock_spacing.tcl flow/extract.tcl \
	  eco/repair.tcl flow/report.tcl constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(ECO_FLOW)/5_3_eco.odb: $(ECO_FLOW)/eco.stamp $(FAST_LIBS)
	FLOW_DIR=$(ECO_FLOW) ODB=$(ECO_FLOW)/5_route.odb SPEF=$(ECO_FLOW)/5_route.spef $(OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(ECO_FLOW)/logs/5_2_extract.log
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) eco/repair.tcl 2>&1 | tee $(ECO_FLOW)/logs/5_3_eco.log

$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/5_3_eco.odb FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/slvt.tcl flow/extract.tcl flow/final.tcl flow/report.tcl \
	  constraints/verden_sra.func.sdc constraints/verden_sra.common.sdc

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/final.stamp
	FLOW_DIR=$(ECO_FLOW) ODB=$(ECO_FLOW)/5_3_eco.odb SPEF=$(ECO_FLOW)/6_final.spef $(OPENROAD) flow/extract.tcl 2>&1 | \
	  tee $(ECO_FLOW)/logs/6_1_extract.log
	FLOW_DIR=$(ECO_FLOW) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_final.log

$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --reference-dir $(ECO_FLOW) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=verden_sra -rd in_def=$(ECO_FLOW)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ECO_FLOW)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(ECO_FLOW)/logs/6_gds.log

ECO_SLOW_VIEWS := $(addprefix $(ECO_FLOW)/views/verden_sra,_slow.lib .lef .sdc .v .spef .gds)
ECO_VIEWS := $(ECO_SLOW_VIEWS) $(ECO_FLOW)/views/verden_sra_fast.lib
ECO_TEXT_VIEWS := $(addprefix $(ECO_FLOW)/views/verden_sra,.lef _slow.lib _fast.lib .sdc)

$(ECO_FLOW)/views.stamp: $(ECO_FLOW)/6_final.gds FORCE
	scripts/stamp.sh $@ $< flow/setup.tcl flow/views.tcl constraints/verden_sra.func.sdc \
	  constraints/verden_sra.common.sdc

$(ECO_SLOW_VIEWS) &: $(ECO_FLOW)/views.stamp
	FLOW_DIR=$(ECO_FLOW) CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_FLOW)/logs/views_slow.log

$(ECO_FLOW)/views/verden_sra_fast.lib: $(ECO_FLOW)/views.stamp
	FLOW_DIR=$(ECO_FLOW) CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_FLOW)/logs/views_fast.log

eco-final: $(ECO_FLOW)/6_final.odb
eco-gds: $(ECO_FLOW)/6_final.gds
eco-views: $(ECO_VIEWS)

eco-views-commit: $(ECO_TEXT_VIEWS)
	mkdir -p views/eco
	cp $^ views/eco/

# own checks of the ECO's database, as for the block
ECO_RULE_INPUTS = ODB=$(ECO_FLOW)/6_final.odb NETLIST=$(ECO_FLOW)/1_synth.v CHAINS=$(ECO_FLOW)/scan_chains.txt \
  SLICES=$(FLOW_DIR)/slice_columns.txt

eco-checks: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/1_synth.v $(ECO_VIEWS)
	status=0; \
	$(ECO_RULE_INPUTS) $(OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(ECO_FLOW)/logs/check_rules_final.log || status=1; \
	$(ECO_RULE_INPUTS) ROUTED=1 scripts/check_rules_bad.sh 2>&1 | tee $(ECO_FLOW)/logs/check_rules_final_bad.log || status=1; \
	SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift scripts/scan_shift.sh $(ECO_FLOW)/6_final.v $(ECO_FLOW)/scan_chains.txt || status=1; \
	! SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift scripts/scan_shift.sh --break 7 $(ECO_FLOW)/6_final.v \
	  $(ECO_FLOW)/scan_chains.txt || status=1; \
	RESET_SIM_DIR=$(ECO_DIR)/reset_sim scripts/reset_sim.sh $(ECO_FLOW)/1_synth.v || status=1; \
	! RESET_SIM_DIR=$(ECO_DIR)/reset_sim scripts/reset_sim.sh --bad $(ECO_FLOW)/1_synth.v || status=1; \
	FLOW_DIR=$(ECO_FLOW) ODB=$(ECO_FLOW)/6_final.odb SPEF=$(ECO_FLOW)/6_final.spef $(OPENROAD) scripts/clock_report.tcl \
	  || status=1; \
	FLOW_DIR=$(ECO_FLOW) ODB=$(ECO_FLOW)/6_final.odb scripts/clock_report_bad.sh || status=1; \
	FLOW_DIR=$(ECO_FLOW) ODB=$(ECO_FLOW)/6_final.odb $(OPENROAD) scripts/cell_share.tcl || status=1; \
	FLOW_DIR=$(ECO_FLOW) ODB=$(ECO_FLOW)/6_final.odb scripts/cell_share_bad.sh || status=1; \
	FLOW_DIR=$(ECO_FLOW) scripts/liberty_check.sh || status=1; \
	FLOW_DIR=$(ECO_FLOW) scripts/liberty_check.sh --bad || status=1; \
	scripts/lef_compare.sh views/verden_sra.lef $(ECO_FLOW)/views/verden_sra.lef || status=1; \
	! scripts/lef_compare.sh --bad views/verden_sra.lef $(ECO_FLOW)/views/verden_sra.lef || status=1; \
	exit $$status

# the ECO's configuration reads the patched copy's design file and its synthesis as well as the routed block
eco-signoff: $(ECO_DIR)/design.json $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/6_final.gds $(ECO_VIEWS)
	status=0; \
	signoff run signoff/verden_sra_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# DRC coverage: which 10 um windows the sign-off DRC draws checked on the ECO's GDS, from the output folders of the
# draws, given as DRAWS="LABEL=FOLDER ...". It fails while a window that holds standard cells or signal wires is
# unchecked, and lists those windows.
DRC_ODB ?= $(ECO_FLOW)/6_final.odb
DRAWS ?=
drc-coverage: $(DRC_ODB)
	mkdir -p $(ECO_FLOW)/reports
	ODB=$(DRC_ODB) OUT=$(ECO_FLOW)/drc_windows.json openroad -python -no_splash -exit scripts/drc_windows.py
	status=0; \
	$(PYTHON_EXE) scripts/drc_coverage.py $(ECO_FLOW)/drc_windows.json $(DRAWS) >$(ECO_FLOW)/reports/drc_coverage.txt || \
	  status=$$?; \
	head -6 $(ECO_FLOW)/reports/drc_coverage.txt; exit $$status

# checks that CI runs
# The function checks and the flow are independent, so 'make -j2 ci' runs them side by side.
SIGNOFF_OUT ?= build/signoff

ci test: function eco-function eco-edit-proof rules early

function:
	signoff run signoff/verden_sra.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

eco-function: $(ECO_DIR)/design.json
	signoff run signoff/verden_sra_eco.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco_function

RULE_INPUTS = ODB=$(FLOW_DIR)/3_place.odb NETLIST=$(FLOW_DIR)/1_synth.v CHAINS=$(FLOW_DIR)/scan_chains.txt \
  SLICES=$(FLOW_DIR)/slice_columns.txt

rules: $(FLOW_DIR)/3_place.odb
	$(RULE_INPUTS) $(OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_rules.log
	$(RULE_INPUTS) scripts/check_rules_bad.sh 2>&1 | tee $(FLOW_DIR)/logs/check_rules_bad.log

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/verden_sra.toml --early $<

# own checks beside sign-off
# Each is run once on a broken copy as well, which must fail.
scan-shift: $(FLOW_DIR)/6_final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/6_final.v $(FLOW_DIR)/scan_chains.txt
	! scripts/scan_shift.sh --break 7 $(FLOW_DIR)/6_final.v $(FLOW_DIR)/scan_chains.txt

reset-sim: $(FLOW_DIR)/1_synth.v
	scripts/reset_sim.sh $<
	! scripts/reset_sim.sh --bad $<

clock-report: $(FLOW_DIR)/6_final.odb
	ODB=$< SPEF=$(FLOW_DIR)/6_final.spef $(OPENROAD) scripts/clock_report.tcl
	ODB=$< scripts/clock_report_bad.sh

cell-share: $(FLOW_DIR)/6_final.odb
	ODB=$< $(OPENROAD) scripts/cell_share.tcl
	ODB=$< scripts/cell_share_bad.sh

# the timing models against the routed block they model, at each corner
liberty-check: $(FLOW_DIR)/views/verden_sra_slow.lib $(FLOW_DIR)/views/verden_sra_fast.lib
	scripts/liberty_check.sh
	scripts/liberty_check.sh --bad

# the floorplan, scan and slice rules again on the routed database
final-rules: $(FLOW_DIR)/6_final.odb
	$(RULE_INPUTS) ODB=$< $(OPENROAD) scripts/check_rules.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_rules_final.log
	$(RULE_INPUTS) ODB=$< ROUTED=1 scripts/check_rules_bad.sh 2>&1 | tee $(FLOW_DIR)/logs/check_rules_final_bad.log

# the whole sign-off, from a clean checkout to GDS, with the project's own checks beside it; outside CI
# Every step runs even when an earlier one fails, and the target fails if any did. SIGNOFF_ARGS passes options
# to the command, such as --record or -j.
# Release 1.1 is signed off first and release 1.2, the ECO on its database, after it.
signoff: $(FLOW_DIR)/6_final.gds $(VIEWS)
	status=0; \
	signoff run signoff/verden_sra.toml $(SIGNOFF_ARGS) || status=1; \
	for check in final-rules scan-shift reset-sim clock-report cell-share liberty-check eco-signoff; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# layout picture for the README, from the latest placed or routed database
PICTURE_ODB ?= $(FLOW_DIR)/3_place.odb
picture:
	ODB=$(PICTURE_ODB) BOXES=$(FLOW_DIR)/picture.txt $(OPENROAD) scripts/picture.tcl
	$(PYTHON_EXE) scripts/picture.py $(FLOW_DIR)/picture.txt doc/layout.png
	rm -f doc/layout.png.oas

# protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

FORCE:
