# release 1.2 as a functional ECO on release 1.1's routed database, in $(ECO_FLOW)
# Each stage sets BUILD_DIR for itself only (private), so that release 1.1's stages below it keep theirs.
.PHONY: eco_patch eco_route eco_final

ECO_START = build/flow/final.odb build/flow/1_synth.v $(ECO_DIR)/synth/1_synth.v
ECO_TOOLS = $(shell yosys -V) $(shell openroad -version)

# compare points, cones of the changed ones, the patch in place and the spare cells
# The spare cell script is another engineer's and must exist: without it the stage fails.
ECO_PATCH_FILES = flow/settings.tcl eco/compare.tcl eco/compare_points.py eco/cone.py eco/patch.tcl \
	eco/spares_hook.tcl eco/spares.tcl $(ECO_START)

eco_patch: private BUILD_DIR = $(ECO_FLOW)
eco_patch: 17_final eco_synth
	$(call stage,eco_patch.odb,$(ECO_PATCH_FILES),$(ECO_TOOLS),\
		yosys -c eco/compare.tcl && \
		python3 eco/compare_points.py --ports $(ECO_FLOW)/reports/eco_compare_ports.txt \
			--status $(ECO_FLOW)/reports/eco_compare_status.txt --report $(ECO_FLOW)/reports/eco_compare.txt \
			--changed $(ECO_FLOW)/eco_changed.txt --removed $(ECO_FLOW)/reports/eco_removed_registers.txt && \
		python3 eco/cone.py --netlist $(ECO_DIR)/synth/1_synth.v --changed $(ECO_FLOW)/eco_changed.txt \
			--tcl $(ECO_FLOW)/eco_cone.tcl --report $(ECO_FLOW)/reports/eco_cone.txt && \
		$(OPENROAD) eco/patch.tcl && \
		$(OPENROAD) eco/spares_hook.tcl)

# route of the patch's and spares' nets with every other net held, then fill
eco_route: private BUILD_DIR = $(ECO_FLOW)
eco_route: eco_patch
	$(call stage,eco_route.odb,flow/settings.tcl eco/route.tcl eco/route_scratch.tcl eco/route_assemble.tcl eco/splice.py \
		$(ECO_FLOW)/eco_patch.odb,$(ECO_TOOLS),$(OPENROAD) eco/route.tcl)

# database, DEF, netlist, SPEF, timing in both modes, GDS, picture and the count of new wires
eco_final: private BUILD_DIR = $(ECO_FLOW)
eco_final: eco_route
	$(call stage,final.odb,flow/settings.tcl eco/final.tcl eco/timing.tcl eco/wire_changes.py flow/gds.sh \
		flow/final_views.tcl $(SDC_FILES) constraints/shift.sdc $(ECO_FLOW)/eco_route.odb,$(ECO_TOOLS) $(shell klayout -v),\
		$(OPENROAD) eco/final.tcl && \
		ECO_MODE=func $(OPENROAD) eco/timing.tcl && \
		ECO_MODE=shift $(OPENROAD) eco/timing.tcl && \
		flow/gds.sh && \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/final_views.tcl && \
		python3 eco/wire_changes.py --start build/flow/final.def --final $(ECO_FLOW)/final.def \
			--patch $(ECO_FLOW)/eco_patch_nets.txt --spares $(ECO_FLOW)/reports/eco_spares.nets \
			--released $(ECO_FLOW)/eco_route_released.txt --report $(ECO_FLOW)/reports/eco_wires.txt)
