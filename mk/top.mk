export THREADS

# PORT_SOURCE takes the partition views from another build
# a new LEF reruns the top from floorplan, new timing views from placement
PORT_SOURCE ?=
PORT_VIEW_FILES := views/rtr_port.lef views/rtr_port_SS.lib views/rtr_port_TT.lib views/rtr_port_FF.lib 6_final.gds
TOP_VIEWS := $(addprefix $(PORT)/views/,rtr_port.lef rtr_port_SS.lib rtr_port_FF.lib)
TOP_STAGE_LIB := flow/lib/top_timing.tcl

import-port: abstract-port
ifneq ($(PORT_SOURCE),)
	@for file in $(PORT_VIEW_FILES); do \
	  if ! cmp -s $(PORT_SOURCE)/$$file $(PORT)/$$file; then \
	    install -D -m 644 $(PORT_SOURCE)/$$file $(PORT)/$$file || exit 1; \
	    case $$file in *.lef) rm -f $(TOP)/floorplan.key ;; esac; \
	    echo "import-port: $$file from $(PORT_SOURCE)"; \
	  fi; \
	done
endif

floorplan-top: import-port

# clock tree, then repair one mode and corner a session
# compat needs no repair, because the top's own logic runs on core_clk alone
# and its phy ports are never repaired
TOP_REPAIRS := fast:SS fast:FF shift:SS shift:FF
cts-top: place-top
	$(call stage,$(TOP),cts,$(TOP)/place.key flow/drammen_rtr/cts.tcl $(TOP_STAGE_LIB) $(TOP_VIEWS) $(SDC_TOP),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/cts,flow/drammen_rtr/cts.tcl))
	$(call stage,$(TOP),cts_repair,$(TOP)/cts.key flow/drammen_rtr/repair.tcl flow/lib/scan_timing.tcl,$(TOP_REPAIRS),\
	  input=$(TOP)/4_1_tree.odb; \
	  for repair in $(TOP_REPAIRS); do \
	    mode=$${repair%:*}; corner=$${repair#*:}; output=$(TOP)/4_2_$${mode}_$$corner.odb; \
	    $(TOP_ENV) MODE=$$mode CORNER=$$corner INPUT_ODB=$$input OUTPUT_ODB=$$output \
	      $(call openroad_run,$(TOP)/repair_$${mode}_$$corner,flow/drammen_rtr/repair.tcl) || exit 1; \
	    input=$$output; \
	  done; \
	  cp $$input $(TOP)/4_cts.odb)
	@cat $(TOP)/tree.txt $(TOP)/4_2_*.odb.txt

# global route with repair, judged before the detailed route starts, and
# hold at FF after it
grt-top: cts-top
	$(call stage,$(TOP),grt,$(TOP)/cts_repair.key flow/drammen_rtr/global_route.tcl $(TOP_STAGE_LIB),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/grt,flow/drammen_rtr/global_route.tcl))
	$(call stage,$(TOP),grt_hold,$(TOP)/grt.key flow/drammen_rtr/grt_hold.tcl flow/lib/scan_timing.tcl,fast shift,\
	  for mode in fast shift; do \
	    $(TOP_ENV) MODE=$$mode $(call openroad_run,$(TOP)/grt_hold_$$mode,flow/drammen_rtr/grt_hold.tcl) || exit 1; \
	  done)
	@cat $(TOP)/grt.txt $(TOP)/grt_hold_*.txt

route-top: grt-top
	$(call stage,$(TOP),route,$(TOP)/grt.key flow/drammen_rtr/route.tcl,,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/route,flow/drammen_rtr/route.tcl))
	@cat $(TOP)/route.txt

# ECO as in the partition, in fast and shift only, because compat times the
# top's own logic as fast does. The top's route is plain (the router may move
# other wires) and judged by the router, so no check rounds follow it.
# TOP_ECO_CORNERS= finishes the routed database as it is
TOP_ECO_MODES := fast shift
TOP_ECO_CORNERS := SS FF
TOP_ECO_ROUNDS :=
eco-top: route-top
	$(call stage,$(TOP),eco,$(TOP)/route.key flow/drammen_rtr/setup.tcl flow/lib/eco.tcl flow/lib/eco_plain_route.tcl flow/lib/scan_timing.tcl $(FLOW_LIB) $(SDC_TOP) $(TOP_VIEWS),$(TOP_ECO_MODES) $(TOP_ECO_CORNERS) $(ECO_SETUP_TOP) $(ECO_SLEW_ROUNDS),\
	  $(if $(TOP_ECO_CORNERS),$(call eco_recipe,$(TOP),$(TOP_ENV) ECO_SETUP_ITERATIONS=$(ECO_SETUP_TOP),drammen_rtr,$(TOP_ECO_MODES),$(TOP_ECO_CORNERS),$(TOP_ECO_ROUNDS),$(ECO_SLEW_ROUNDS)),\
	    rm -rf $(TOP)/eco && cp $(TOP)/5_route.odb $(TOP)/5_eco.odb))
	@grep -h "^eco" $(TOP)/eco/*.log 2>/dev/null || echo "eco: none at the top, routed database finished as it is"

# final database, parasitics, reports per mode and corner, picture and GDS
final-top: eco-top
	$(call stage,$(TOP),finish,$(TOP)/eco.key flow/drammen_rtr/finish.tcl $(TOP_STAGE_LIB),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/finish,flow/drammen_rtr/finish.tcl))
	$(call stage,$(TOP),final_report,$(TOP)/finish.key flow/drammen_rtr/final_report.tcl $(TOP_STAGE_LIB) $(SDC_TOP),,\
	  for mode in $(MODES); do for corner in SS FF; do \
	    $(TOP_ENV) MODE=$$mode CORNER=$$corner $(call openroad_run,$(TOP)/final_$${mode}_$$corner,flow/drammen_rtr/final_report.tcl) || exit 1; \
	  done; done)
	$(call stage,$(TOP),final_image,$(TOP)/finish.key flow/lib/image.tcl,,\
	  $(TOP_ENV) LEVEL=drammen_rtr ODB=$(TOP)/6_final.odb IMAGE=$(TOP)/drammen_rtr_routed.png $(call openroad_run,$(TOP)/final_image,flow/lib/image.tcl))
	$(call stage,$(TOP),gds,$(TOP)/finish.key flow/lib/top_gds.py $(PORT)/6_final.gds,,\
	  $(PYTHON_EXE) flow/lib/top_gds.py $(TOP)/6_final.def $(TOP)/6_final.gds $(PORT)/6_final.gds $(PORT)/views/rtr_port.lef > $(TOP)/gds.log 2>&1)
	@cat $(TOP)/finish.txt $(TOP)/final_*_SS.txt $(TOP)/final_*_FF.txt

.PHONY: import-port cts-top grt-top route-top eco-top final-top
