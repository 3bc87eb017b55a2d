LANES ?= 3
BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export LANES BUILD_DIR RTL_FILES

OPENROAD = openroad -exit -no_splash -no_init -threads 8
SDC_FILES = constraints/flow.sdc constraints/func.sdc
STAGE_FILES = flow/settings.tcl $(SDC_FILES)
# clock arrival and branch balance procedures, used from the clock tree on
CLOCK_FILES = flow/clock_arrival.tcl
# hold repair with the kit's hold buffers, used at stitching and global route
HOLD_FILES = flow/repair_hold.tcl

.PHONY: synth scan floorplan place check_floorplan clean handoff handoff_views checks signoff
.PHONY: layout_figures stall_slack scan_shift four_state check_routed eco_rtl eco_synth eco_handoff eco_handoff_views eco_checks handoff_only
.PHONY: 1_synth 2_scan 3_floorplan 4_macros 5_grid 6_taps 7_global 8_repair 9_place
.PHONY: 10_cts 11_stitch 12_groute 13_droute 14_eco 15_fixes 16_hold 17_final route_global route final

# stages
# A stage reruns when the hash of its inputs differs from the one kept beside its checkpoint. File dates
# are not used, because the checkout is laid anew in every session while build/ is kept.
# $(call stage,checkpoint,input files,other inputs,command)
define stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@hash=$$({ echo "$(3)"; cat $(2); } | sha256sum | cut -c1-64); \
	if [ -f $(BUILD_DIR)/$(1) ] && [ "$$(cat $(BUILD_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1) is up to date"; \
	else \
		rm -f $(BUILD_DIR)/$(1).hash; \
		echo "$(1)"; \
		start=$$(date +%s); \
		if ! ( $(4) ) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
			tail -20 $(BUILD_DIR)/logs/$(1).log; \
			echo "$(1) failed, see $(BUILD_DIR)/logs/$(1).log"; \
			exit 1; \
		fi; \
		echo "$(1) $$(($$(date +%s) - start)) s" >> $(BUILD_DIR)/reports/run_times.txt; \
		echo $$hash > $(BUILD_DIR)/$(1).hash; \
	fi
endef

1_synth:
	$(call stage,1_synth.v,flow/settings.tcl flow/synth.tcl $(RTL_FILES),$(LANES) $(RTL_FILES) $(shell yosys -V),yosys -c flow/synth.tcl)

2_scan: 1_synth
	$(call stage,2_scan.odb,$(STAGE_FILES) flow/scan.tcl $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/units.txt,$(shell openroad -version),$(OPENROAD) flow/scan.tcl)

3_floorplan: 2_scan
	$(call stage,3_floorplan.odb,$(STAGE_FILES) flow/floorplan.tcl $(BUILD_DIR)/2_scan.odb,,$(OPENROAD) flow/floorplan.tcl)

4_macros: 3_floorplan
	$(call stage,4_macros.odb,$(STAGE_FILES) flow/macros.tcl flow/pin_order.tcl $(BUILD_DIR)/3_floorplan.odb,,$(OPENROAD) flow/macros.tcl)

5_grid: 4_macros
	$(call stage,5_grid.odb,$(STAGE_FILES) flow/grid.tcl $(BUILD_DIR)/4_macros.odb,,$(OPENROAD) flow/grid.tcl)

6_taps: 5_grid
	$(call stage,6_taps.odb,$(STAGE_FILES) flow/taps.tcl $(BUILD_DIR)/5_grid.odb,,$(OPENROAD) flow/taps.tcl)

# a constraint that names an object which does not exist fails the stage
# The log is also the output of this command, so grep reads it through a pipe.
UNMATCHED_CHECK = ! cat $(BUILD_DIR)/logs/7_global.odb.log | grep -E 'STA-(0363|0364|0365|0366|0138|0471|0472|0473)'

7_global: 6_taps
	$(call stage,7_global.odb,$(STAGE_FILES) flow/global.tcl $(BUILD_DIR)/6_taps.odb,,$(OPENROAD) flow/global.tcl && $(UNMATCHED_CHECK))

8_repair: 7_global
	$(call stage,8_repair.odb,$(STAGE_FILES) flow/repair.tcl $(BUILD_DIR)/7_global.odb,,$(OPENROAD) flow/repair.tcl)

# congestion and the picture come from a session of their own, which runs the gui offscreen
9_place: 8_repair
	$(call stage,9_place.odb,$(STAGE_FILES) flow/place.tcl flow/place_views.tcl $(BUILD_DIR)/8_repair.odb,,\
		$(OPENROAD) flow/place.tcl && QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/place_views.tcl)

# clock tree first, so that the chains can follow its leaves
10_cts: 9_place
	$(call stage,10_cts.odb,$(STAGE_FILES) $(CLOCK_FILES) flow/cts.tcl $(BUILD_DIR)/9_place.odb,,$(OPENROAD) flow/cts.tcl)

11_stitch: 10_cts
	$(call stage,11_stitch.odb,$(STAGE_FILES) $(HOLD_FILES) $(CLOCK_FILES) flow/stitch.tcl $(BUILD_DIR)/10_cts.odb,,$(OPENROAD) flow/stitch.tcl)

12_groute: 11_stitch
	$(call stage,12_groute.odb,$(STAGE_FILES) $(HOLD_FILES) $(CLOCK_FILES) flow/groute.tcl $(BUILD_DIR)/11_stitch.odb,,$(OPENROAD) flow/groute.tcl)

13_droute: 12_groute
	$(call stage,13_droute.odb,$(STAGE_FILES) flow/droute.tcl $(BUILD_DIR)/12_groute.odb,,$(OPENROAD) flow/droute.tcl)

14_eco: 13_droute
	$(call stage,14_eco.odb,$(STAGE_FILES) $(CLOCK_FILES) flow/eco.tcl flow/extract.tcl flow/reroute.tcl $(BUILD_DIR)/13_droute.odb,,$(OPENROAD) flow/eco.tcl)

# sign-off fixes on the routed database: scan out buffers, late leaves, clock pin slew, data slew and hold
15_fixes: 14_eco
	$(call stage,15_fixes.odb,$(STAGE_FILES) flow/fixes.tcl flow/extract.tcl flow/reroute.tcl $(BUILD_DIR)/14_eco.odb,,$(OPENROAD) flow/fixes.tcl)

# hold and slew once more, since hold moves again when the touched nets are routed
16_hold: 15_fixes
	$(call stage,16_hold.odb,$(STAGE_FILES) flow/hold.tcl flow/extract.tcl flow/reroute.tcl $(BUILD_DIR)/15_fixes.odb,,$(OPENROAD) flow/hold.tcl)

17_final: 16_hold
	$(call stage,final.odb,$(STAGE_FILES) flow/final.tcl flow/gds.sh flow/final_views.tcl $(BUILD_DIR)/16_hold.odb,$(shell klayout -v),\
		$(OPENROAD) flow/final.tcl && flow/gds.sh && QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/final_views.tcl)

synth: 1_synth
scan: 2_scan
floorplan: 6_taps
place: 9_place
route_global: 12_groute
route: 13_droute
final: 17_final

# hand-off views, each corner's timing model in a session of its own, and the current map from the
# workload's activity
HANDOFF_FILES = flow/handoff.tcl flow/handoff_model.tcl flow/liberty_order.tcl flow/pin_order.tcl constraints/handoff.sdc \
	scripts/workload_saif.py scripts/current_map.tcl scripts/check_handoff.py signoff/power_sources.toml \
	signoff/precoder_node.limits.toml design.json tb/precoder_node_tb.sv $(wildcard tb/models/*.v) \
	$(wildcard tests/cases/workload/*) rtl/precoder_node.v

# the hand-off recipe serves the ECO's folder too, where the database comes from the ECO stages
HANDOFF_STAGE = $(call stage,handoff.done,$(STAGE_FILES) $(HANDOFF_FILES) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds,\
		$(shell openroad -version) $(shell verilator --version) $(shell yosys -V),\
		$(OPENROAD) flow/handoff.tcl && \
		HANDOFF_CORNER=slow $(OPENROAD) flow/handoff_model.tcl && \
		HANDOFF_CORNER=fast $(OPENROAD) flow/handoff_model.tcl && \
		python3 scripts/workload_saif.py $(BUILD_DIR)/handoff/precoder_node.v $(BUILD_DIR)/handoff/work/workload.saif && \
		$(OPENROAD) scripts/current_map.tcl && \
		python3 scripts/check_handoff.py $(BUILD_DIR)/handoff && touch $(BUILD_DIR)/handoff.done)

handoff: 17_final
	$(HANDOFF_STAGE)

handoff_only:
	$(HANDOFF_STAGE)

# renews the committed views from the last hand-off build
handoff_views: handoff
	cp $(addprefix $(BUILD_DIR)/handoff/,precoder_node.lef precoder_node_SS.lib precoder_node_FF.lib precoder_node_pins.txt) handoff/

# the project's own checks of the final layout and netlist
# The ECO's checks run the same targets on its folder, with its stages as the prerequisite.
CHECK_PREREQ ?= 17_final
LAYOUT_ENV = LAYOUT_ODB=$(BUILD_DIR)/final.odb LAYOUT_SPEF_SLOW=$(BUILD_DIR)/final.spef LAYOUT_SPEF_FAST=$(BUILD_DIR)/final.spef

layout_figures: $(CHECK_PREREQ)
	$(LAYOUT_ENV) openroad -exit -no_splash -no_init scripts/layout_figures.tcl

stall_slack: $(CHECK_PREREQ)
	$(LAYOUT_ENV) openroad -exit -no_splash -no_init scripts/stall_slack.tcl

scan_shift: $(CHECK_PREREQ)
	python3 scripts/scan_shift.py --netlist $(BUILD_DIR)/final.v --chains $(BUILD_DIR)/reports/scan_chains.txt

four_state: $(CHECK_PREREQ)
	python3 scripts/four_state.py --netlist $(BUILD_DIR)/final.v

check_routed: $(CHECK_PREREQ)
	CHECK_ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

OWN_CHECKS = layout_figures stall_slack scan_shift four_state check_routed

# Every check runs, whatever the others gave, and the target fails if any of them failed.
checks: $(CHECK_PREREQ)
	@failed=""; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(BUILD_DIR)/logs/$$check.log 2>&1; then \
			echo "$$check: pass"; else echo "$$check: FAIL, see $(BUILD_DIR)/logs/$$check.log"; failed="$$failed $$check"; fi; \
	done; test -z "$$failed"

# the whole sign-off from a clean checkout: flow to GDS, hand-off views, sign-off and the project's checks
# both releases: release 1.1's configuration on its own views, then the ECO's
signoff: 17_final handoff eco_final eco_handoff
	@status=0; \
	signoff run signoff/precoder_node.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/precoder_node_eco.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory eco_checks || status=1; \
	exit $$status

check_floorplan: 9_place
	CHECK_ODB=$(BUILD_DIR)/9_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

# release 1.2: the crossing change and the drain change as an ECO on release 1.1's routed database
# The patches are applied in turn to a copy of the RTL, which is synthesized by the same script into a folder
# of its own.
ECO_DIR = build/eco

eco_rtl:
	@rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR) && cp -r rtl $(ECO_DIR)/
	cd $(ECO_DIR) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/crossings.patch \
		&& patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/drain.patch

eco_synth: eco_rtl
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$$(ls $(ECO_DIR)/rtl/*.v | sort | tr '\n' ' ')" 1_synth

ECO_FLOW = $(ECO_DIR)/flow

eco_handoff: eco_final
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW) handoff_only

eco_handoff_views: eco_handoff
	@mkdir -p handoff/eco
	cp $(addprefix $(ECO_FLOW)/handoff/,precoder_node.lef precoder_node_SS.lib precoder_node_FF.lib precoder_node_pins.txt) handoff/eco/

# The chains are release 1.1's without the registers that the patch removed. The crossing and drain
# benches run on the ECO's final netlist, in the background beside the project's checks.
eco_checks: eco_final
	@mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs && python3 eco/chains.py --start build/flow/reports/scan_chains.txt \
		--removed $(ECO_FLOW)/reports/eco_removed_registers.txt --output $(ECO_FLOW)/reports/scan_chains.txt
	@status=0; \
	bash eco/run_crossings.sh netlist $(ECO_FLOW)/final.v > $(ECO_FLOW)/logs/crossings_netlist.log 2>&1 & crossings=$$!; \
	bash eco/run_drain.sh netlist $(ECO_FLOW)/final.v > $(ECO_FLOW)/logs/drain_netlist.log 2>&1 & drain=$$!; \
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW) CHECK_PREREQ= checks || status=1; \
	if wait $$crossings; then echo "crossings_netlist: pass"; \
		else echo "crossings_netlist: FAIL, see $(ECO_FLOW)/logs/crossings_netlist.log"; status=1; fi; \
	if wait $$drain; then echo "drain_netlist: pass"; \
		else echo "drain_netlist: FAIL, see $(ECO_FLOW)/logs/drain_netlist.log"; status=1; fi; \
	exit $$status

include eco/eco.mk
