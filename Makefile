# Sennar-GFW build: synthesis, physical flow, checks and sign-off
#
# Each stage is redone when the content of its inputs changes. The recipe hashes the inputs and
# compares the sum with the stamp written beside the stage's output, so a touched but unchanged
# file costs nothing and a changed file is never missed because of its date.

DESIGN   := sennar_gfw
BUILD    := build/$(DESIGN)
VIEWS    := build/views
OPENROAD := openroad -no_init -exit
CONFIG   := flow/config.tcl flow/layer_rc.tcl flow/report.tcl
RTL      := design.json $(sort $(wildcard rtl/*.sv))
SDC      := $(sort $(wildcard constraints/*.sdc))
FUNC_SDC := constraints/func.sdc constraints/common.sdc

MACRO_VIEWS := $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
               $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# run_stage OUTPUT, INPUTS, COMMAND, LOG
define run_stage
	@mkdir -p $(BUILD) $(VIEWS)
	@stamp=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1).stamp 2>/dev/null)" = "$$stamp" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(1).stamp; \
		echo "$(1): running, log in $(4)"; \
		if ! $(3) > $(4) 2>&1; then tail -n 30 $(4); echo "$(1): failed"; exit 1; fi; \
		[ -f $(1) ] || { echo "$(1): not written"; exit 1; }; \
		echo $$stamp > $(1).stamp; \
	fi
endef

.PHONY: all macro-views synth floorplan place route-trial cts global-route route eco final views check-floorplan picture \
        xcheck proof scan-check clock-tree-check own-checks power-sources picture-routed ci ci-mutants ci-flow signoff release clean

all: final

macro-views:
	$(call run_stage,$(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib,flow/macro_views.tcl,tclsh flow/macro_views.tcl $(VIEWS),$(VIEWS)/macro_views.log)

synth: macro-views
	$(call run_stage,$(BUILD)/1_synth.v,$(RTL) flow/synth.tcl $(CONFIG) $(MACRO_VIEWS),yosys -c flow/synth.tcl,$(BUILD)/1_synth.log)

floorplan: synth
	$(call run_stage,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v flow/floorplan.tcl flow/pdn.tcl $(CONFIG) $(MACRO_VIEWS),$(OPENROAD) flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

place: floorplan
	$(call run_stage,$(BUILD)/3_place.odb,$(BUILD)/2_floorplan.odb flow/place.tcl flow/scan_replace.tcl flow/scan_stitch.tcl $(CONFIG) $(FUNC_SDC),$(OPENROAD) flow/place.tcl,$(BUILD)/3_place.log)

route-trial: place
	$(call run_stage,$(BUILD)/3_place_congestion.rpt,$(BUILD)/3_place.odb flow/route_trial.tcl $(CONFIG),$(OPENROAD) flow/route_trial.tcl,$(BUILD)/3_route_trial.log)

cts: place
	$(call run_stage,$(BUILD)/4_cts.odb,$(BUILD)/3_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl $(CONFIG) $(FUNC_SDC),$(OPENROAD) flow/cts.tcl,$(BUILD)/4_cts.log)

global-route: cts
	$(call run_stage,$(BUILD)/5_1_grt.odb,$(BUILD)/4_cts.odb flow/global_route.tcl $(CONFIG) $(FUNC_SDC),$(OPENROAD) flow/global_route.tcl,$(BUILD)/5_1_grt.log)

route: global-route
	$(call run_stage,$(BUILD)/5_route.odb,$(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/fill.tcl $(CONFIG),$(OPENROAD) flow/detail_route.tcl,$(BUILD)/5_2_route.log)

# ECO on the routed database, one mode to a session: the scan shift hold repair with the
# extraction, then the clock skew and hold repair with its incremental global route, the
# detailed route and antenna check in sessions of their own, then the shift slack of the result.
# Its result is the final database's source: on full-14's route it took clk_core's skew at ss
# from 0.745 ns under 0.7 and routed with no violation after 20 iterations (runs/eco-4.rst).
ECO_SCRIPTS := flow/eco_common.tcl flow/fill.tcl $(CONFIG) $(SDC)

eco: route
	$(call run_stage,$(BUILD)/5_3_eco_shift.odb,$(BUILD)/5_route.odb flow/eco_shift.tcl $(ECO_SCRIPTS),$(OPENROAD) flow/eco_shift.tcl,$(BUILD)/5_3_eco_shift.log)
	$(call run_stage,$(BUILD)/5_3_eco.odb,$(BUILD)/5_3_eco_shift.odb flow/eco.tcl $(ECO_SCRIPTS),$(OPENROAD) flow/eco.tcl,$(BUILD)/5_3_eco.log)
	$(call run_stage,$(BUILD)/5_3_eco_shift.rpt,$(BUILD)/5_3_eco.odb flow/eco_shift_check.tcl $(ECO_SCRIPTS),$(OPENROAD) flow/eco_shift_check.tcl,$(BUILD)/5_3_eco_shift_check.log)

KIT_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
LAYOUTS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

final: eco
	$(call run_stage,$(BUILD)/6_final.odb,$(BUILD)/5_3_eco.odb flow/final.tcl $(CONFIG),$(OPENROAD) flow/final.tcl,$(BUILD)/6_final.log)
	$(call run_stage,$(BUILD)/6_final.gds,$(BUILD)/6_final.odb flow/def2gds.py,klayout -zz -r flow/def2gds.py -rd def_file=$(BUILD)/6_final.def -rd gds=$(BUILD)/6_final.gds -rd lefs="$(KIT_LEFS) $(abspath $(filter %.lef,$(MACRO_VIEWS)))" -rd layouts="$(LAYOUTS)" -rd layer_map=$(LAYER_MAP),$(BUILD)/6_final_gds.log)

views: views-layout views-timing views-sdc views-check

# Floorplan and scan targets on the placed database
check-floorplan: place
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

picture: place
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/3_place.def -rd png=$(BUILD)/layout.png \
		-rd lefs="$(KIT_LEFS) $(abspath $(filter %.lef,$(MACRO_VIEWS)))"

picture-routed: final
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/6_final.def -rd png=$(BUILD)/layout_routed.png \
		-rd lefs="$(KIT_LEFS) $(abspath $(filter %.lef,$(MACRO_VIEWS)))"

# Integration check on every landing: sources, bench, mutants and coverage, then the flow
# through placement with the early sign-off run and the floorplan check
# Mutants and coverage run beside the flow's placement, which takes most of the time
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_ci
	$(MAKE) -j2 ci-mutants ci-flow

ci-mutants:
	signoff run signoff/$(DESIGN).toml --only mutants,coverage -j 8 --out build/signoff_mutants

ci-flow: check-floorplan
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff_early

# The project's own checks, beside sign-off
xcheck: synth
	tests/xcheck/run_xcheck.sh
	tests/xcheck/run_xcheck.sh --netlist $(BUILD)/1_synth.v --work build/xcheck/synth

proof:
	cd formal && sby -f -d ../build/formal/supervisor supervisor.sby prove

scan-check: final
	tests/scan/run_scan.sh --db $(BUILD)/6_final.odb

clock-tree-check: final
	CLOCK_TREE_DB=$(BUILD)/6_final.odb CLOCK_TREE_OUT=$(BUILD)/clock_tree_check $(OPENROAD) scripts/clock_tree_check.tcl

# Scan flop D pins that the shift constraints leave out of hold, proved on the final layout
.PHONY: shift-capture-check
shift-capture-check: final
	SHIFT_CAPTURE_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/shift_capture_check.tcl

own-checks: xcheck proof scan-check clock-tree-check shift-capture-check check-floorplan

# Supply feed points for IR drop, regenerated from the final layout (committed, see the file's header)
power-sources: final
	SOURCES_DB=$(BUILD)/6_final.odb SOURCES_OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# Sign-off on 10 cores, then the project's own checks whatever its result; the target fails if
# either fails. SIGNOFF_FLAGS=--record also writes the run's figures to runs/signoff.csv.
# The release run applies the release bars to the same build, in a folder of its own.
SIGNOFF_FLAGS ?=

signoff: final views power-sources
	@status=0; signoff run signoff/$(DESIGN).toml -j 10 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; exit $$status

release: final views power-sources
	signoff run signoff/$(DESIGN).toml --release -j 8 --out build/signoff_release

# Hand-off views of the final layout, in $(HANDOFF)
# Each corner's SPEF and Liberty model and each mode's constraints at each corner come from an
# openroad session of their own. The checks read the views afresh in OpenSTA and run every time.
HANDOFF      := $(BUILD)/views
HANDOFF_ENV  := BUILD_DIR=$(BUILD)
CORNERS      := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES        := func shift
STA          := sta -no_init -no_splash -exit

.PHONY: views-layout views-timing views-sdc views-check

views-layout: final
	$(call run_stage,$(HANDOFF)/$(DESIGN)_scan.txt,$(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/views.tcl flow/views_lef.tcl flow/views_pins.tcl flow/views_scan.tcl $(CONFIG) $(SDC) $(MACRO_VIEWS),$(HANDOFF_ENV) $(OPENROAD) flow/views.tcl,$(BUILD)/views.log)

views-timing: views-layout
	$(call run_stage,$(HANDOFF)/$(DESIGN)_ss_100C_1v60.lib,$(BUILD)/6_final.odb flow/views_corner.tcl $(CONFIG) $(SDC) $(MACRO_VIEWS),VIEWS_CORNER=ss_100C_1v60 $(HANDOFF_ENV) $(OPENROAD) flow/views_corner.tcl,$(HANDOFF)/corner_ss_100C_1v60.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_tt_025C_1v80.lib,$(BUILD)/6_final.odb flow/views_corner.tcl $(CONFIG) $(SDC) $(MACRO_VIEWS),VIEWS_CORNER=tt_025C_1v80 $(HANDOFF_ENV) $(OPENROAD) flow/views_corner.tcl,$(HANDOFF)/corner_tt_025C_1v80.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_ff_n40C_1v95.lib,$(BUILD)/6_final.odb flow/views_corner.tcl $(CONFIG) $(SDC) $(MACRO_VIEWS),VIEWS_CORNER=ff_n40C_1v95 $(HANDOFF_ENV) $(OPENROAD) flow/views_corner.tcl,$(HANDOFF)/corner_ff_n40C_1v95.log)

views-sdc: views-timing
	$(call run_stage,$(HANDOFF)/$(DESIGN)_func_ss_100C_1v60.sdc,$(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef flow/views_sdc.tcl $(CONFIG) $(SDC),VIEWS_MODE=func VIEWS_CORNER=ss_100C_1v60 $(HANDOFF_ENV) $(OPENROAD) flow/views_sdc.tcl,$(HANDOFF)/sdc_func_ss_100C_1v60.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_func_tt_025C_1v80.sdc,$(HANDOFF)/$(DESIGN)_tt_025C_1v80.spef flow/views_sdc.tcl $(CONFIG) $(SDC),VIEWS_MODE=func VIEWS_CORNER=tt_025C_1v80 $(HANDOFF_ENV) $(OPENROAD) flow/views_sdc.tcl,$(HANDOFF)/sdc_func_tt_025C_1v80.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_func_ff_n40C_1v95.sdc,$(HANDOFF)/$(DESIGN)_ff_n40C_1v95.spef flow/views_sdc.tcl $(CONFIG) $(SDC),VIEWS_MODE=func VIEWS_CORNER=ff_n40C_1v95 $(HANDOFF_ENV) $(OPENROAD) flow/views_sdc.tcl,$(HANDOFF)/sdc_func_ff_n40C_1v95.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_shift_ss_100C_1v60.sdc,$(HANDOFF)/$(DESIGN)_ss_100C_1v60.spef flow/views_sdc.tcl $(CONFIG) $(SDC),VIEWS_MODE=shift VIEWS_CORNER=ss_100C_1v60 $(HANDOFF_ENV) $(OPENROAD) flow/views_sdc.tcl,$(HANDOFF)/sdc_shift_ss_100C_1v60.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_shift_tt_025C_1v80.sdc,$(HANDOFF)/$(DESIGN)_tt_025C_1v80.spef flow/views_sdc.tcl $(CONFIG) $(SDC),VIEWS_MODE=shift VIEWS_CORNER=tt_025C_1v80 $(HANDOFF_ENV) $(OPENROAD) flow/views_sdc.tcl,$(HANDOFF)/sdc_shift_tt_025C_1v80.log)
	$(call run_stage,$(HANDOFF)/$(DESIGN)_shift_ff_n40C_1v95.sdc,$(HANDOFF)/$(DESIGN)_ff_n40C_1v95.spef flow/views_sdc.tcl $(CONFIG) $(SDC),VIEWS_MODE=shift VIEWS_CORNER=ff_n40C_1v95 $(HANDOFF_ENV) $(OPENROAD) flow/views_sdc.tcl,$(HANDOFF)/sdc_shift_ff_n40C_1v95.log)

views-check: views-sdc
	tclsh scripts/handoff_check_pins.tcl $(HANDOFF)/$(DESIGN)_pins.csv $(HANDOFF)/$(DESIGN).v
	@for corner in $(CORNERS); do \
		log=$(HANDOFF)/check_spef_$$corner.log; \
		CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v CHECK_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef CHECK_CORNER=$$corner \
			$(STA) scripts/handoff_check_spef.tcl > $$log 2>&1; \
		grep "^parasitics: \|^FAIL \|^HANDOFF_SPEF" $$log; \
		tail -n 1 $$log | grep -q "^HANDOFF_SPEF PASS" || { echo "views-check: see $$log"; exit 1; }; \
		for mode in $(MODES); do \
			log=$(HANDOFF)/check_sdc_$${mode}_$$corner.log; \
			CHECK_SDC=$(HANDOFF)/$(DESIGN)_$${mode}_$$corner.sdc CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v \
				CHECK_SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef CHECK_CORNER=$$corner \
				$(STA) scripts/handoff_check_sdc.tcl > $$log 2>&1; \
			grep "^constraints: \|^read: \|^check_setup: \|^worst \|^FAIL \|^HANDOFF_SDC" $$log; \
			tail -n 1 $$log | grep -q "^HANDOFF_SDC PASS" || { echo "views-check: see $$log"; exit 1; }; \
		done; \
	done

clean:
	rm -rf $(BUILD) $(VIEWS)
