export THREADS

# PORT_SOURCE takes the partition views from another build
# a new LEF reruns the top from floorplan, new timing views from placement
PORT_SOURCE ?=
PORT_VIEW_FILES := views/rtr_port.lef views/rtr_port_SS.lib views/rtr_port_TT.lib views/rtr_port_FF.lib 6_final.gds
TOP_VIEWS := $(addprefix $(PORT)/views/,rtr_port.lef rtr_port_SS.lib rtr_port_FF.lib)
TOP_STAGE_LIB := flow/lib/top_timing.tcl
HOLD_GUARD := flow/drammen_rtr/hold_guard.tcl flow/drammen_rtr/setup.tcl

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

# clock tree, then repair one mode and corner a session, and fast mode at SS
# judged after the last hold session
# compat needs no repair, because the top's own logic runs on core_clk alone
# and its phy ports are never repaired
TOP_REPAIRS := fast:SS fast:FF shift:SS shift:FF
cts-top: place-top
	$(call stage,$(TOP),cts,$(TOP)/place.key flow/drammen_rtr/cts.tcl flow/drammen_rtr/loop.tcl flow/drammen_rtr/loop_registers.txt $(TOP_STAGE_LIB) $(TOP_VIEWS) $(SDC_TOP),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/cts,flow/drammen_rtr/cts.tcl))
	$(call stage,$(TOP),cts_repair,$(TOP)/cts.key flow/drammen_rtr/repair.tcl flow/lib/scan_timing.tcl $(HOLD_GUARD),$(TOP_REPAIRS),\
	  input=$(TOP)/4_1_tree.odb; \
	  for repair in $(TOP_REPAIRS); do \
	    mode=$${repair%:*}; corner=$${repair#*:}; output=$(TOP)/4_2_$${mode}_$$corner.odb; \
	    $(TOP_ENV) MODE=$$mode CORNER=$$corner INPUT_ODB=$$input OUTPUT_ODB=$$output \
	      $(call openroad_run,$(TOP)/repair_$${mode}_$$corner,flow/drammen_rtr/repair.tcl) || exit 1; \
	    input=$$output; \
	  done; \
	  $(TOP_ENV) MODE=fast CORNER=SS INPUT_ODB=$$input FIGURES=$(TOP)/cts_guard.txt \
	    $(call openroad_run,$(TOP)/repair_guard,flow/drammen_rtr/repair.tcl) || exit 1; \
	  cp $$input $(TOP)/4_cts.odb)
	@cat $(TOP)/tree.txt $(TOP)/4_2_*.odb.txt $(TOP)/cts_guard.txt

# global route with repair, judged before the detailed route starts, and
# hold at FF repaired after it in fast and shift. A session whose incremental
# route stops (GRT-0183) is routed again from the start, which moves the wires
# under the repairs of every session before it, so another round follows:
# fast mode at SS reads its setup slacks again, the hold cells left on
# critical paths are taken out, and both modes are repaired once more
# (again_fast, again_shift, then again2_ if that round is rerouted too). The
# setup repair's database is kept as 5_1_grt_setup.odb, and the last hold
# session's is copied over 5_1_grt.odb for the route once fast mode at SS has
# been judged on it
grt-top: cts-top
	$(call stage,$(TOP),grt,$(TOP)/cts_repair.key flow/drammen_rtr/global_route.tcl $(TOP_STAGE_LIB) $(HOLD_GUARD),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/grt,flow/drammen_rtr/global_route.tcl) && \
	  cp $(TOP)/5_1_grt.odb $(TOP)/5_1_grt_setup.odb)
	$(call stage,$(TOP),grt_hold,$(TOP)/grt.key flow/drammen_rtr/grt_hold.tcl flow/lib/scan_timing.tcl $(HOLD_GUARD),fast shift,\
	  input=$(TOP)/5_1_grt_setup.odb; rerouted=0; \
	  for round in first again again2; do \
	    if [ $$round != first ] && [ $$rerouted = 0 ]; then break; fi; \
	    remove=; follows=1; \
	    if [ $$round = again2 ]; then follows=0; fi; \
	    if [ $$round != first ]; then \
	      $(TOP_ENV) MODE=fast CORNER=SS SLACKS=$$round INPUT_ODB=$$input \
	        $(call openroad_run,$(TOP)/grt_hold_slacks_$$round,flow/drammen_rtr/grt_hold.tcl) || exit 1; \
	      remove=$(TOP)/costly_hold_$$round.txt; \
	    fi; \
	    rerouted=0; \
	    for mode in fast shift; do \
	      session=$$mode; \
	      if [ $$round != first ]; then session=$${round}_$$mode; fi; \
	      output=$(TOP)/5_1_hold_$$session.odb; \
	      rm -f $$output.reroute; \
	      $(TOP_ENV) MODE=$$mode CORNER=FF LABEL=$$session REMOVE_HOLD=$$remove INPUT_ODB=$$input OUTPUT_ODB=$$output \
	        $(call openroad_run,$(TOP)/grt_hold_$$session,flow/drammen_rtr/grt_hold.tcl) || exit 1; \
	      remove=; \
	      if [ -f $$output.reroute ]; then \
	        rm -f $$output.reroute; rerouted=1; \
	        $(TOP_ENV) MODE=$$mode CORNER=FF LABEL=$$session REROUTE=1 REPAIR_FOLLOWS=$$follows INPUT_ODB=$$output OUTPUT_ODB=$$output \
	          $(call openroad_run,$(TOP)/grt_hold_$${session}_reroute,flow/drammen_rtr/grt_hold.tcl) || exit 1; \
	      fi; \
	      input=$$output; \
	    done; \
	  done; \
	  $(TOP_ENV) MODE=fast CORNER=SS INPUT_ODB=$$input $(call openroad_run,$(TOP)/grt_hold_guard,flow/drammen_rtr/grt_hold.tcl) || exit 1; \
	  cp $$input $(TOP)/5_1_grt.odb)
	@cat $(TOP)/grt.txt $(TOP)/grt_hold_*.txt

route-top: grt-top
	$(call stage,$(TOP),route,$(TOP)/grt_hold.key flow/drammen_rtr/route.tcl flow/lib/marker_reroute.tcl,,\
	  for try in 1 2 3 4; do \
	    $(TOP_ENV) $(call openroad_run,$(TOP)/route,flow/drammen_rtr/route.tcl) && break; \
	    grep -q "^detailed route: DRT-1231 at" $(TOP)/route.log && [ $$try != 4 ] || exit 1; \
	    cp $(TOP)/route.log $(TOP)/route_stop_$$try.log; \
	  done)
	@cat $(TOP)/route.txt

# ECO as in the partition, in fast and shift only, because compat times the
# top's own logic as fast does. The top's route is plain (the router may move
# other wires) and judged by the router, so no check rounds follow it.
# TOP_ECO_CORNERS= finishes the routed database as it is. Fast mode at SS is
# judged on the result for hold cells on its worst setup paths
TOP_ECO_MODES := fast shift
TOP_ECO_CORNERS := SS FF
TOP_ECO_ROUNDS :=
eco-top: route-top
	$(call stage,$(TOP),eco,$(TOP)/route.key flow/drammen_rtr/setup.tcl flow/drammen_rtr/hold_guard.tcl flow/drammen_rtr/grt_hold.tcl flow/lib/eco.tcl flow/lib/eco_plain_route.tcl flow/lib/marker_reroute.tcl flow/lib/scan_timing.tcl $(FLOW_LIB) $(SDC_TOP) $(TOP_VIEWS),$(TOP_ECO_MODES) $(TOP_ECO_CORNERS) $(ECO_SETUP_TOP) $(ECO_SLEW_ROUNDS),\
	  $(if $(TOP_ECO_CORNERS),$(call eco_recipe,$(TOP),$(TOP_ENV) ECO_SETUP_ITERATIONS=$(ECO_SETUP_TOP),drammen_rtr,$(TOP_ECO_MODES),$(TOP_ECO_CORNERS),$(TOP_ECO_ROUNDS),$(ECO_SLEW_ROUNDS)); \
	    $(TOP_ENV) MODE=fast CORNER=SS INPUT_ODB=$(TOP)/5_eco.odb FIGURES=$(TOP)/eco/guard.txt \
	      $(call openroad_run,$(TOP)/eco/guard,flow/drammen_rtr/grt_hold.tcl) || exit 1,\
	    rm -rf $(TOP)/eco && cp $(TOP)/5_route.odb $(TOP)/5_eco.odb))
	@grep -h "^eco" $(TOP)/eco/*.log 2>/dev/null || echo "eco: none at the top, routed database finished as it is"
	@cat $(TOP)/eco/guard.txt 2>/dev/null || true

# bad input of the hold guard's check after global route: a hold cell planted
# on the worst setup path of fast mode at SS (tests/cases/hold_guard_plant.tcl),
# on which the check must stop and name the cell
HOLD_GUARD_CASE_DIR := build/cases/hold_guard
hold-guard-case: grt-top
	@case=$(HOLD_GUARD_CASE_DIR); rm -rf $$case && mkdir -p $$case; \
	$(TOP_ENV) INPUT_ODB=$(TOP)/5_1_grt.odb OUTPUT_ODB=$$case/planted.odb \
	  $(call openroad_run,$$case/plant,tests/cases/hold_guard_plant.tcl) || exit 1; \
	if $(TOP_ENV) MODE=fast CORNER=SS INPUT_ODB=$$case/planted.odb FIGURES=$$case/guard.txt \
	    $(call openroad_run,$$case/guard,flow/drammen_rtr/grt_hold.tcl); then \
	  echo "CASE FAIL hold_guard: the check passed the planted hold cell"; exit 1; \
	elif grep -q "^hold guard: hold_plant" $$case/guard.out && grep -q "^Error: .*hold cells" $$case/guard.out; then \
	  echo "CASE PASS hold_guard: $$(grep -h "^hold guard case" $$case/plant.out)"; \
	  grep -h "^hold guard: hold_plant\|^Error" $$case/guard.out; \
	else \
	  echo "CASE FAIL hold_guard: the check stopped without naming the planted cell"; tail -n 5 $$case/guard.out; exit 1; \
	fi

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

.PHONY: import-port cts-top grt-top route-top eco-top final-top hold-guard-case
