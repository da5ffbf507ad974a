SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 5
export THREADS
FLOW_OUT := build/flow
LIB_DIR := $(FLOW_OUT)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CLOCK_PERIOD_PS := 1176

RTL_ALL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/drammen_rtr.json'))['files']))")
RTL_TOP_ONLY := rtl/rtr_sram_2p.sv rtl/rtr_inbuf.sv rtl/rtr_alloc.sv rtl/rtr_xbar.sv rtl/rtr_nic.sv rtl/rtr_regs.sv rtl/drammen_rtr.sv
RTL_PORT := $(filter-out $(RTL_TOP_ONLY),$(RTL_ALL))

SDC_DIR_PORT ?= constraints/rtr_port
SDC_DIR_TOP ?= constraints/drammen_rtr
MODES := fast compat shift

PORT := $(FLOW_OUT)/rtr_port
TOP := $(FLOW_OUT)/drammen_rtr
FLOW_LIB := $(addprefix flow/lib/,libraries.tcl constraints.tcl pins.tcl report.tcl checks.tcl spares.tcl keepouts.tcl rc.tcl) flow/scan.tcl
SDC_PORT = $(wildcard $(SDC_DIR_PORT)/*.sdc)
SDC_TOP = $(wildcard $(SDC_DIR_TOP)/*.sdc)

export FLOW_HOME LIB_DIR CLOCK_PERIOD_PS
export QT_QPA_PLATFORM := offscreen

# a stage reruns only when its key changes. The key hashes its input files
# (Tcl and SDC without whole-line comments), the keys of the stages it reads
# and its settings, and <stage>.commit keeps the commit it started from
# (+modified when tracked files differed)
define stage
	@mkdir -p $(1)
	@key=$$( { for file in $(3); do \
	    case $$file in *.tcl|*.sdc) echo "$$file $$(sed -e '/^[[:space:]]*#/d' $$file | sha256sum)" ;; *) sha256sum $$file ;; esac; \
	  done; echo '$(strip $(4))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/$(2).key ] && [ "$$(cat $(1)/$(2).key)" = "$$key" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2)"; rm -f $(1)/$(2).key $(1)/$(2).commit; \
	  commit="$$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- . ':(exclude)runs' || echo +modified)"; \
	  start=$$(date +%s); \
	  export STAGE_KEY=$$key; $(5) || exit 1; \
	  echo "$(2)	$$(( $$(date +%s) - start )) s" >> $(1)/times.txt; \
	  echo $$key > $(1)/$(2).key; \
	  echo $$commit > $(1)/$(2).commit; \
	fi
endef

openroad_run = openroad -exit -no_init -threads $(THREADS) -log $(1).log $(2) > $(1).out 2>&1 || { grep -E "^Error|ERROR" $(1).out | tail -n 3; false; }

# libraries, decompressed once for yosys and abc
$(LIB_DIR)/.done:
	@mkdir -p $(LIB_DIR)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{L,R,SL}VT_{SS,TT,FF}_nldm_2[0-9]*.lib*; do \
	  case $$lib in *.gz) zcat $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; *) cp $$lib $(LIB_DIR)/ ;; esac; \
	done
	@touch $@

# synthesis
synth-port: $(LIB_DIR)/.done
	$(call stage,$(PORT),synth,flow/lib/synth.tcl $(RTL_PORT),,\
	  DESIGN=rtr_port SYNTH_DIR=$(PORT)/synth RTL_FILES="$(RTL_PORT)" BLACKBOXES="" BLACKBOX_PARAMS="" PARAMS="" MACRO_LIBS="" \
	  yosys -q -l $(PORT)/synth.log -c flow/lib/synth.tcl)

synth-top: $(LIB_DIR)/.done
	$(call stage,$(TOP),synth,flow/lib/synth.tcl $(RTL_ALL),CLOCK_GATE_MIN=16,\
	  CLOCK_GATE_MIN=16 DESIGN=drammen_rtr SYNTH_DIR=$(TOP)/synth RTL_FILES="$(RTL_ALL)" BLACKBOXES="rtr_port" BLACKBOX_PARAMS="FIFO_DEPTH" PARAMS="" \
	  MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	  yosys -q -l $(TOP)/synth.log -c flow/lib/synth.tcl)

# cell counts at other FIFO depths, without changing the committed default
FIFO_DEPTH ?= 12
COUNT := $(FLOW_OUT)/count/rtr_port_depth$(FIFO_DEPTH)
count-port: $(LIB_DIR)/.done
	$(call stage,$(COUNT),synth,flow/lib/synth.tcl $(RTL_PORT),FIFO_DEPTH=$(FIFO_DEPTH),\
	  DESIGN=rtr_port SYNTH_DIR=$(COUNT)/synth RTL_FILES="$(RTL_PORT)" BLACKBOXES="" BLACKBOX_PARAMS="" PARAMS="FIFO_DEPTH=$(FIFO_DEPTH)" MACRO_LIBS="" \
	  yosys -q -l $(COUNT)/synth.log -c flow/lib/synth.tcl)
	@grep -A40 "design hierarchy" $(COUNT)/synth/cells.txt | sed -n '4,40p' | grep -v "^$$" | head -40

# partition
PORT_ENV = LEVEL_DIR=$(PORT) SYNTH_DIR=$(PORT)/synth SDC_DIR=$(SDC_DIR_PORT)

floorplan-port: synth-port
	$(call stage,$(PORT),floorplan,$(PORT)/synth.key flow/rtr_port/setup.tcl flow/rtr_port/floorplan.tcl $(FLOW_LIB) $(SDC_PORT),,\
	  $(PORT_ENV) $(call openroad_run,$(PORT)/floorplan,flow/rtr_port/floorplan.tcl))

pdn-port: floorplan-port
	$(call stage,$(PORT),pdn,$(PORT)/floorplan.key flow/rtr_port/pdn.tcl,,\
	  $(PORT_ENV) $(call openroad_run,$(PORT)/pdn,flow/rtr_port/pdn.tcl))

place-port: pdn-port
	$(call stage,$(PORT),place,$(PORT)/pdn.key flow/rtr_port/place.tcl,,\
	  $(PORT_ENV) $(call openroad_run,$(PORT)/place,flow/rtr_port/place.tcl))
	$(call stage,$(PORT),report,$(PORT)/place.key flow/lib/report_mode.tcl flow/lib/report.tcl $(SDC_PORT),,\
	  for mode in $(MODES); do \
	    $(PORT_ENV) LEVEL=rtr_port MODE=$$mode ODB=$(PORT)/3_place.odb $(call openroad_run,$(PORT)/report_$$mode,flow/lib/report_mode.tcl) || exit 1; \
	  done)
	$(call stage,$(PORT),image,$(PORT)/place.key flow/lib/image.tcl,,\
	  $(PORT_ENV) LEVEL=rtr_port ODB=$(PORT)/3_place.odb IMAGE=$(PORT)/rtr_port_placed.png $(call openroad_run,$(PORT)/image,flow/lib/image.tcl))
	@cat $(PORT)/place.txt $(PORT)/timing_*.tsv

# clock tree, then setup and hold repair in each mode and corner in turn, each
# in a session of its own because constraints cannot be unloaded
REPAIR_MODES := fast compat shift
REPAIR_CORNERS := SS FF
cts-port: place-port
	$(call stage,$(PORT),cts,$(PORT)/place.key flow/rtr_port/cts.tcl,,\
	  $(PORT_ENV) $(call openroad_run,$(PORT)/cts,flow/rtr_port/cts.tcl))
	$(call stage,$(PORT),cts_repair,$(PORT)/cts.key flow/rtr_port/repair.tcl flow/lib/scan_timing.tcl,$(REPAIR_MODES) $(REPAIR_CORNERS),\
	  input=$(PORT)/4_1_tree.odb; \
	  for mode in $(REPAIR_MODES); do for corner in $(REPAIR_CORNERS); do \
	    $(PORT_ENV) MODE=$$mode CORNER=$$corner INPUT_ODB=$$input OUTPUT_ODB=$(PORT)/4_2_$${mode}_$$corner.odb \
	      $(call openroad_run,$(PORT)/repair_$${mode}_$$corner,flow/rtr_port/repair.tcl) || exit 1; \
	    input=$(PORT)/4_2_$${mode}_$$corner.odb; \
	  done; done; \
	  cp $$input $(PORT)/4_cts.odb)
	@cat $(PORT)/tree.txt; grep -h "^slack" $(PORT)/repair_*.log

# CI: the partition through placement, held to its constraints, macros,
# supplies and floorplan targets
check-port: place-port
	$(PORT_ENV) LEVEL=rtr_port ODB=$(PORT)/3_place.odb SDC=$(SDC_DIR_PORT)/fast.sdc \
	  $(call openroad_run,$(PORT)/check,flow/lib/check_placed.tcl) || { grep -E "^CHECK FAILED|^Error" $(PORT)/check.log; exit 1; }
	openroad -python -exit scripts/check_floorplan.py rtr_port $(PORT)/3_place.odb $(PORT)/synth

ci-place: check-port

# routing on M2 to M6, global then detailed
route-port: cts-port
	$(call stage,$(PORT),global_route,$(PORT)/cts_repair.key flow/rtr_port/global_route.tcl,SS FF,\
	  for corner in SS FF; do \
	    $(PORT_ENV) CORNER=$$corner $(call openroad_run,$(PORT)/global_route_$$corner,flow/rtr_port/global_route.tcl) || exit 1; \
	  done; \
	  cp $(PORT)/5_1_grt_FF.odb $(PORT)/5_1_grt.odb)
	$(call stage,$(PORT),detail_route,$(PORT)/global_route.key flow/rtr_port/detail_route.tcl,,\
	  $(PORT_ENV) $(call openroad_run,$(PORT)/detail_route,flow/rtr_port/detail_route.tcl))
	@grep -h "^slack" $(PORT)/global_route_*.log; grep -E "Total wire length|Number of violations|DRT-0199" $(PORT)/detail_route.log | tail -n 3

# ECO on the routed database
# one session a mode and corner on extracted parasitics, then a route of the
# touched nets. With check rounds the route holds every other wire, and since
# the router does not judge end-of-line and corner rules against held nets,
# its checker compares the whole die afterwards and the nets of each added
# marker are routed again with the marker's place blocked. A marker that
# comes back has the nets around it ripped up as well. The round named plain
# routes its nets with the router free to move any wire, the round after it
# mends what the checker still finds, and a final check stops the stage on
# the first marker or open net that is left. On the partition of 46d4b23
# corner-spacing markers came back in every round near its south pins and the
# stage stopped, so the route is plain by default, as the top's is, and the
# rounds run with ECO_ROUNDS="$(ECO_CHECK_ROUNDS)"
ECO_MODES := fast compat shift
ECO_CORNERS := SS FF
ECO_CHECK_ROUNDS := 1 2 3 4 plain 5
ECO_ROUNDS ?=
# slew rounds after the route at both levels. A round runs only while a pin
# is over its slew or capacitance limit on extracted parasitics, so a clean
# level pays for one extraction. One round, because each costs a plain route
# of the whole die (about 46 minutes at the top with 12 threads)
ECO_SLEW_ROUNDS ?= 1
# no setup moves in the partition, whose route keeps its setup; the top's
# remaining setup paths are repaired at SS
ECO_SETUP_PORT := 0
ECO_SETUP_TOP := 200
# the nets of the router's own last markers are routed with the first round.
# Arguments: folder, environment, level, modes, corners, check rounds. With
# no rounds the route is plain (flow/lib/eco_plain_route.tcl): the router may
# move other wires and judges the result itself. The seventh argument is the
# number of slew rounds; an eighth runs the forwarded clock's trim
# (ECO_STEP=txclk) on the routed database ahead of the repairs
define eco_recipe
	  rm -rf $(1)/eco && mkdir -p $(1)/eco; \
	  $(2) LEVEL=$(3) ECO_STEP=extract $(call openroad_run,$(1)/eco/extract,flow/lib/eco.tcl) || exit 1; \
	  input=$(1)/5_route.odb; \
	  $(if $(8),$(2) LEVEL=$(3) ECO_STEP=txclk INPUT_ODB=$$input OUTPUT_ODB=$(1)/eco/txclk.odb \
	    $(call openroad_run,$(1)/eco/txclk,flow/lib/eco.tcl) || exit 1; \
	  grep -h "^txclk trim\|^eco txclk" $(1)/eco/txclk.log; \
	  if [ -f $(1)/eco/txclk.odb ]; then input=$(1)/eco/txclk.odb; fi;) \
	  for mode in $(4); do for corner in $(5); do \
	    output=$(1)/eco/$${mode}_$$corner.odb; \
	    $(2) LEVEL=$(3) ECO_STEP=repair MODE=$$mode CORNER=$$corner INPUT_ODB=$$input OUTPUT_ODB=$$output \
	      $(call openroad_run,$(1)/eco/repair_$${mode}_$$corner,flow/lib/eco.tcl) || exit 1; \
	    if [ -f $$output ]; then input=$$output; fi; \
	  done; done; \
	  { grep -o 'net:[^ ]*' $(1)/route_drc.rpt || true; } | sed 's/^net://' | sort -u > $(1)/eco/touched_router.txt; \
	  $(if $(6),$(2) LEVEL=$(3) ECO_STEP=check ROUND=base INPUT_ODB=$(1)/5_route.odb \
	    $(call openroad_run,$(1)/eco/check_base,flow/lib/eco.tcl) || exit 1; \
	  $(2) LEVEL=$(3) ECO_STEP=route INPUT_ODB=$$input ECO_NETS='touched_*.txt' ECO_CELLS='cells_*.txt' \
	    $(call openroad_run,$(1)/eco/route,flow/lib/eco.tcl) || exit 1;,\
	  $(call eco_plain_route,$(1),$(2),$(3),$$input,,route)) \
	  $(if $(6),$(call eco_rounds,$(1),$(2),$(3),$(6)),\
	  grep -h "^eco route" $(1)/eco/route.log || exit 1); \
	  $(if $(filter-out 0,$(7)),$(call eco_slew_rounds,$(1),$(2),$(3),$(7)),true)
endef

# plain route, run again from the same database while the router stops on a
# pin without access (DRT-1231). Arguments: folder, environment, level, input
# database, nets (the touched nets by default), log name
define eco_plain_route
	  for try in 1 2 3 4; do \
	    $(2) LEVEL=$(3) INPUT_ODB=$(4) $(if $(5),ECO_NETS=$(5)) \
	      $(call openroad_run,$(1)/eco/$(6),flow/lib/eco_plain_route.tcl) && break; \
	    grep -qE "^(eco route \(plain\)|detailed route): DRT-1231 at" $(1)/eco/$(6).log && [ $$try != 4 ] || exit 1; \
	    cp $(1)/eco/$(6).log $(1)/eco/$(6)_stop_$$try.log; \
	  done;
endef

# check rounds on $(1)/5_eco.odb after a route. Arguments: folder,
# environment, level, rounds
define eco_rounds
	  clean=0; \
	  for round in $(4); do \
	    $(2) LEVEL=$(3) ECO_STEP=check ROUND=$$round INPUT_ODB=$(1)/5_eco.odb \
	      $(call openroad_run,$(1)/eco/check_$$round,flow/lib/eco.tcl) || exit 1; \
	    if [ ! -s $(1)/eco/offenders_$$round.txt ]; then clean=1; break; fi; \
	    cp $(1)/5_eco.odb $(1)/eco/round_$$round.odb; \
	    if [ $$round != plain ]; then \
	      $(2) LEVEL=$(3) ECO_STEP=route INPUT_ODB=$(1)/eco/round_$$round.odb ECO_NETS=offenders_$$round.txt ECO_CELLS=none \
	        $(call openroad_run,$(1)/eco/route_$$round,flow/lib/eco.tcl) || exit 1; \
	      continue; \
	    fi; \
	    $(call eco_plain_route,$(1),$(2),$(3),$(1)/eco/round_$$round.odb,offenders_$$round.txt,route_plain) \
	  done; \
	  [ $$clean = 1 ] || $(2) LEVEL=$(3) ECO_STEP=check ROUND=final INPUT_ODB=$(1)/5_eco.odb \
	    $(call openroad_run,$(1)/eco/check_final,flow/lib/eco.tcl) || exit 1
endef

# slew rounds on $(1)/5_eco.odb after the route. Global-route parasitics read
# long wires low, so the ECO's repair on them can leave pins over their limit
# once extracted. The database is extracted, and while pins are over, a round
# repairs their nets, routes them plainly and extracts again. A miss left at
# the last round is not a stop: the stage keeps the round with the fewest
# pins over, then the smallest worst excess, and names those pins, which
# sign-off's electrical check then reports. Arguments: folder, environment,
# level, rounds
define eco_slew_rounds
	  cp $(1)/5_eco.odb $(1)/eco/slew_0.odb; \
	  $(2) LEVEL=$(3) ECO_STEP=measure ROUND=0 INPUT_ODB=$(1)/eco/slew_0.odb \
	    $(call openroad_run,$(1)/eco/measure_0,flow/lib/eco.tcl) || exit 1; \
	  last=0; \
	  for round in $$(seq 1 $(4)); do \
	    [ "$$(cut -d' ' -f1 $(1)/eco/slew_$$last.sum)" != 0 ] || break; \
	    $(2) LEVEL=$(3) ECO_STEP=round ROUND=$$round INPUT_ODB=$(1)/eco/slew_$$last.odb SPEF=$(1)/eco/slew_$$last.spef \
	      OUTPUT_ODB=$(1)/eco/round_$$round.odb $(call openroad_run,$(1)/eco/round_$$round,flow/lib/eco.tcl) || exit 1; \
	    [ -f $(1)/eco/round_$$round.odb ] || continue; \
	    $(call eco_plain_route,$(1),$(2),$(3),$(1)/eco/round_$$round.odb,touched_round_$$round.txt,route_round_$${round}) \
	    cp $(1)/5_eco.odb $(1)/eco/slew_$$round.odb; \
	    $(2) LEVEL=$(3) ECO_STEP=measure ROUND=$$round INPUT_ODB=$(1)/eco/slew_$$round.odb \
	      $(call openroad_run,$(1)/eco/measure_$$round,flow/lib/eco.tcl) || exit 1; \
	    last=$$round; \
	  done; \
	  best=$$(for sum in $(1)/eco/slew_*.sum; do round=$${sum##*slew_}; echo "$$(cat $$sum) $${round%.sum}"; done \
	    | sort -k1,1n -k2,2g -k3,3n | head -n 1 | cut -d' ' -f3); \
	  cp $(1)/eco/slew_$$best.odb $(1)/5_eco.odb; \
	  { grep -h "^eco slew round" $(1)/eco/round_*.log $(1)/eco/measure_*.log 2>/dev/null | sort -s -n -k4,4; \
	    echo "eco slew: round $$best kept, $$(cut -d' ' -f1 $(1)/eco/slew_$$best.sum) pins over"; \
	    awk -F'\t' '{ unit = $$1 == "slew" ? "ps" : "fF"; printf "eco slew: %s %s %.1f %s, limit %.1f %s, left for sign-off\n", $$2, $$1, $$3, unit, $$4, unit }' \
	      $(1)/eco/slew_$$best.tsv; } | tee $(1)/eco/slew.log
endef

eco-port: route-port
	$(call stage,$(PORT),eco,$(PORT)/detail_route.key flow/rtr_port/setup.tcl flow/lib/eco.tcl flow/lib/eco_plain_route.tcl flow/lib/marker_reroute.tcl flow/lib/scan_timing.tcl flow/lib/clock_phase.tcl flow/lib/txclk_trim.tcl $(FLOW_LIB) $(SDC_PORT),$(ECO_MODES) $(ECO_CORNERS) $(ECO_ROUNDS) $(ECO_SLEW_ROUNDS),\
	  $(call eco_recipe,$(PORT),$(PORT_ENV) ECO_SETUP_ITERATIONS=$(ECO_SETUP_PORT),rtr_port,$(ECO_MODES),$(ECO_CORNERS),$(ECO_ROUNDS),$(ECO_SLEW_ROUNDS),txclk))
	@grep -h "^eco" $(PORT)/eco/*.log

# bad inputs of the partition's ECO route on its routed database
# (tests/cases/eco_route_plant.tcl): a held net's wire over the pin of a net
# that the ECO routes, which the check rounds must clear, then a ground wire
# over that pin, and one on a power rail, on which the stage must stop and
# name it
ECO_CASE_DIR := build/cases/eco
define eco_case
	  case=$(ECO_CASE_DIR)/$(1); rm -rf $$case && mkdir -p $$case/eco; \
	  ln -s $(abspath $(PORT))/5_route.odb $$case/5_route.odb; \
	  env="LEVEL_DIR=$$case SYNTH_DIR=$(PORT)/synth SDC_DIR=$(SDC_DIR_PORT) ECO_SETUP_ITERATIONS=0"; \
	  env $$env LEVEL=rtr_port PLANT=$(1) INPUT_ODB=$(PORT)/5_route.odb OUTPUT_ODB=$$case/eco/planted.odb \
	    $(call openroad_run,$$case/eco/plant,tests/cases/eco_route_plant.tcl) || exit 1; \
	  ( env $$env LEVEL=rtr_port ECO_STEP=check ROUND=base INPUT_ODB=$$case/5_route.odb \
	      $(call openroad_run,$$case/eco/check_base,flow/lib/eco.tcl) || exit 1; \
	    env $$env LEVEL=rtr_port ECO_STEP=route INPUT_ODB=$$case/eco/planted.odb ECO_NETS=touched_case.txt ECO_CELLS=none \
	      $(call openroad_run,$$case/eco/route,flow/lib/eco.tcl) || exit 1; \
	    $(call eco_rounds,$$case,env $$env,rtr_port,$(ECO_CHECK_ROUNDS)) ) > $$case/stage.log 2>&1; \
	  echo $$? > $$case/status
endef

eco-case: final-port
	@$(call eco_case,short); \
	if [ $$(cat $(ECO_CASE_DIR)/short/status) = 0 ] && grep -q "markers added by the route" $(ECO_CASE_DIR)/short/eco/check_1.log \
	    && ! grep -q "^eco check 1: 0 markers added by the route, 0 left by the router" $(ECO_CASE_DIR)/short/eco/check_1.log; then \
	  echo "CASE PASS eco_short: $$(grep -h "^eco case" $(ECO_CASE_DIR)/short/eco/plant.log | head -n 1); $$(grep -h "^eco check [0-9]*: [0-9]* markers" $(ECO_CASE_DIR)/short/eco/check_*.log | tr '\n' ' ')"; \
	else \
	  echo "CASE FAIL eco_short: the planted markers were not found or not cleared"; tail -n 5 $(ECO_CASE_DIR)/short/stage.log; exit 1; \
	fi
	@for kind in shield supply; do \
	  $(call eco_case,$$kind); \
	  if [ $$(cat $(ECO_CASE_DIR)/$$kind/status) != 0 ] && grep -q "^Error: .*eco check final: .*VSS" $(ECO_CASE_DIR)/$$kind/stage.log; then \
	    echo "CASE PASS eco_$$kind: $$(grep -m1 "^Error: .*eco check final" $(ECO_CASE_DIR)/$$kind/stage.log)"; \
	  else \
	    echo "CASE FAIL eco_$$kind: the stage did not stop on the planted ground wire"; tail -n 5 $(ECO_CASE_DIR)/$$kind/stage.log; exit 1; \
	  fi; \
	done

# bad inputs of the slew rounds on the partition's ECO'd database
# (tests/cases/eco_slew_plant.tcl): a net held with its driver on the
# weakest inverter, on which two rounds must end with status 0 and name the
# net's pins; a database without guides, on which the rounds must stop; and
# a round given the SPEF that the ECO extracted before its repairs, which
# must stop on the nets that SPEF lacks
ECO_SLEW_CASES ?= weak guides spef
define eco_slew_case
	  case=$(ECO_CASE_DIR)/slew_$(1); rm -rf $$case && mkdir -p $$case/eco; \
	  env="LEVEL_DIR=$$case SYNTH_DIR=$(PORT)/synth SDC_DIR=$(SDC_DIR_PORT) ECO_SETUP_ITERATIONS=0"; \
	  env $$env LEVEL=rtr_port PLANT=$(1) INPUT_ODB=$(PORT)/5_eco.odb OUTPUT_ODB=$$case/5_eco.odb \
	    $(call openroad_run,$$case/eco/plant,tests/cases/eco_slew_plant.tcl) || exit 1; \
	  ( $(call eco_slew_rounds,$$case,env $$env,rtr_port,2) ) > $$case/stage.log 2>&1; \
	  echo $$? > $$case/status
endef

eco-slew-case: eco-port
	@for kind in $(ECO_SLEW_CASES); do \
	  case=$(ECO_CASE_DIR)/slew_$$kind; \
	  case $$kind in \
	  weak) \
	    $(call eco_slew_case,weak); \
	    if [ $$(cat $$case/status) = 0 ] && [ -f $$case/eco/round_2.log ] \
	        && grep -qFf <(sed 's/.*/eco slew: & slew/' $$case/eco/held_pins.txt) $$case/eco/slew.log; then \
	      echo "CASE PASS eco_slew_weak: $$(grep -h "^eco slew case" $$case/eco/plant.log | tr '\n' ' ')"; \
	      grep -h "^eco slew" $$case/eco/slew.log; \
	    else \
	      echo "CASE FAIL eco_slew_weak: the rounds did not end with status 0 naming the held net's pins"; tail -n 5 $$case/stage.log; exit 1; \
	    fi ;; \
	  guides) \
	    $(call eco_slew_case,guides); \
	    if [ $$(cat $$case/status) != 0 ] && grep -q "^Error: .*holds no global routing guides" $$case/stage.log; then \
	      echo "CASE PASS eco_slew_guides: $$(grep -m1 "^Error: .*holds no global routing guides" $$case/stage.log)"; \
	    else \
	      echo "CASE FAIL eco_slew_guides: the rounds did not stop on the database without guides"; tail -n 5 $$case/stage.log; exit 1; \
	    fi ;; \
	  spef) \
	    rm -rf $$case && mkdir -p $$case/eco; \
	    LEVEL_DIR=$$case SYNTH_DIR=$(PORT)/synth SDC_DIR=$(SDC_DIR_PORT) ECO_SETUP_ITERATIONS=0 LEVEL=rtr_port ECO_STEP=round ROUND=1 \
	      INPUT_ODB=$(PORT)/5_eco.odb SPEF=$(PORT)/eco/route.spef OUTPUT_ODB=$$case/eco/round_1.odb \
	      $(call openroad_run,$$case/eco/round_1,flow/lib/eco.tcl) > $$case/stage.log 2>&1; \
	    if [ $$? != 0 ] && grep -q "^Error: .*does not belong to the database" $$case/eco/round_1.out; then \
	      echo "CASE PASS eco_slew_spef: $$(grep -m1 "^Error: .*does not belong to the database" $$case/eco/round_1.out)"; \
	    else \
	      echo "CASE FAIL eco_slew_spef: the round did not stop on the SPEF of another database"; tail -n 5 $$case/stage.log; exit 1; \
	    fi ;; \
	  *) echo "CASE FAIL eco_slew_$$kind: no such case"; exit 1 ;; \
	  esac; \
	done

# fill, extraction, timing per mode and corner on the extracted parasitics,
# picture and GDS
FINAL_CORNERS := SS FF
PORT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PORT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
final-port: eco-port
	$(call stage,$(PORT),finish,$(PORT)/eco.key flow/rtr_port/finish.tcl,,\
	  $(PORT_ENV) $(call openroad_run,$(PORT)/finish,flow/rtr_port/finish.tcl))
	$(call stage,$(PORT),final_report,$(PORT)/finish.key flow/lib/report_mode.tcl flow/lib/report.tcl $(SDC_PORT),$(FINAL_CORNERS),\
	  mkdir -p $(PORT)/final; \
	  for mode in $(MODES); do for corner in $(FINAL_CORNERS); do \
	    $(PORT_ENV) LEVEL=rtr_port MODE=$$mode CORNER=$$corner REPORT_DIR=$(PORT)/final ODB=$(PORT)/6_final.odb SPEF=$(PORT)/views/rtr_port_$$corner.spef \
	      $(call openroad_run,$(PORT)/final/report_$${mode}_$$corner,flow/lib/report_mode.tcl) || exit 1; \
	  done; done)
	$(call stage,$(PORT),final_image,$(PORT)/finish.key flow/lib/image.tcl,,\
	  $(PORT_ENV) LEVEL=rtr_port ODB=$(PORT)/6_final.odb IMAGE=$(PORT)/rtr_port_routed.png $(call openroad_run,$(PORT)/final_image,flow/lib/image.tcl))
	$(call stage,$(PORT),gds,$(PORT)/finish.key,$(PORT_GDS),\
	  sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(PORT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(PORT)/asap7.lyt && \
	  klayout -zz -rd design_name=rtr_port -rd in_def=$(PORT)/6_final.def -rd in_files="$(PORT_GDS)" \
	    -rd seal_file="" -rd layer_map="" -rd tech_file=$(PORT)/asap7.lyt -rd out_file=$(PORT)/6_final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PORT)/gds.log 2>&1 || { tail -n 5 $(PORT)/gds.log; false; })
	@cat $(PORT)/final.txt; cat $(PORT)/final/timing_*_tns.rpt | grep -i "slack\|tns" | head -n 40

# views for the top, one corner a session
# the views constraints carry no input driving cell, which would be counted
# into every arc
VIEW_CORNERS := SS TT FF
abstract-port: final-port
	$(call stage,$(PORT),abstract,$(PORT)/finish.key flow/lib/abstract.tcl flow/lib/clock_output_arcs.py $(SDC_PORT),$(VIEW_CORNERS),\
	  for corner in $(VIEW_CORNERS); do \
	    $(PORT_ENV) LEVEL=rtr_port CORNER=$$corner ODB=$(PORT)/6_final.odb SPEF=$(PORT)/views/rtr_port_$$corner.spef SDC=$(SDC_DIR_PORT)/views.sdc \
	      $(call openroad_run,$(PORT)/abstract_$$corner,flow/lib/abstract.tcl) || exit 1; \
	  done)

# top level, with the partition as a macro from its abstract
TOP_ENV = LEVEL_DIR=$(TOP) SYNTH_DIR=$(TOP)/synth SDC_DIR=$(SDC_DIR_TOP) PORT_VIEWS=$(PORT)/views

floorplan-top: synth-top abstract-port
	$(call stage,$(TOP),floorplan,$(TOP)/synth.key $(PORT)/views/rtr_port.lef flow/drammen_rtr/setup.tcl flow/drammen_rtr/floorplan.tcl $(FLOW_LIB) $(SDC_TOP),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/floorplan,flow/drammen_rtr/floorplan.tcl))

pdn-top: floorplan-top
	$(call stage,$(TOP),pdn,$(TOP)/floorplan.key flow/drammen_rtr/pdn.tcl,,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/pdn,flow/drammen_rtr/pdn.tcl))

place-top: pdn-top
	$(call stage,$(TOP),place,$(TOP)/pdn.key flow/drammen_rtr/place.tcl flow/drammen_rtr/loop.tcl flow/drammen_rtr/loop_registers.txt $(TOP_VIEWS),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/place,flow/drammen_rtr/place.tcl))
	$(call stage,$(TOP),report,$(TOP)/place.key flow/lib/report_mode.tcl flow/lib/report.tcl $(SDC_TOP),,\
	  for mode in $(MODES); do \
	    $(TOP_ENV) LEVEL=drammen_rtr MODE=$$mode ODB=$(TOP)/3_place.odb $(call openroad_run,$(TOP)/report_$$mode,flow/lib/report_mode.tcl) || exit 1; \
	  done)
	$(call stage,$(TOP),image,$(TOP)/place.key flow/lib/image.tcl,,\
	  $(TOP_ENV) LEVEL=drammen_rtr ODB=$(TOP)/3_place.odb IMAGE=$(TOP)/drammen_rtr_placed.png $(call openroad_run,$(TOP)/image,flow/lib/image.tcl))
	@cat $(TOP)/place.txt $(TOP)/timing_*.tsv

check-top: place-top
	$(TOP_ENV) LEVEL=drammen_rtr ODB=$(TOP)/3_place.odb SDC=$(SDC_DIR_TOP)/fast.sdc \
	  $(call openroad_run,$(TOP)/check,flow/lib/check_placed.tcl) || { grep -E "^CHECK FAILED|^Error" $(TOP)/check.log; exit 1; }
	openroad -python -exit scripts/check_floorplan.py drammen_rtr $(TOP)/3_place.odb $(TOP)/synth

.PHONY: synth-port synth-top count-port floorplan-port pdn-port place-port check-port ci-place
.PHONY: cts-port route-port eco-port eco-case eco-slew-case final-port abstract-port
.PHONY: floorplan-top pdn-top place-top check-top
