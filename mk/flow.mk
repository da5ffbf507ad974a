SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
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

# A stage reruns only when the content of its inputs changes. Its key is the
# hash of the input files, the keys of the stages it reads and its settings,
# and is written to <stage>.key once the stage has passed.
define stage
	@mkdir -p $(1)
	@key=$$( { sha256sum $(3); echo '$(strip $(4))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1)/$(2).key ] && [ "$$(cat $(1)/$(2).key)" = "$$key" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  echo "$(1) $(2)"; rm -f $(1)/$(2).key; \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  echo "$(2)	$$(( $$(date +%s) - start )) s" >> $(1)/times.txt; \
	  echo $$key > $(1)/$(2).key; \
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
	$(call stage,$(TOP),synth,flow/lib/synth.tcl $(RTL_ALL),,\
	  DESIGN=drammen_rtr SYNTH_DIR=$(TOP)/synth RTL_FILES="$(RTL_ALL)" BLACKBOXES="rtr_port" BLACKBOX_PARAMS="FIFO_DEPTH" PARAMS="" \
	  MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	  yosys -q -l $(TOP)/synth.log -c flow/lib/synth.tcl)

# Cell counts at other crossing FIFO depths. The committed default is not
# changed, so only this target takes FIFO_DEPTH.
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

# CI: the partition through placement, held to its constraints, macros,
# supplies and floorplan targets
check-port: place-port
	$(PORT_ENV) LEVEL=rtr_port ODB=$(PORT)/3_place.odb SDC=$(SDC_DIR_PORT)/fast.sdc \
	  $(call openroad_run,$(PORT)/check,flow/lib/check_placed.tcl) || { grep -E "^CHECK FAILED|^Error" $(PORT)/check.log; exit 1; }
	openroad -python -exit scripts/check_floorplan.py rtr_port $(PORT)/3_place.odb $(PORT)/synth

ci-place: check-port

# Abstract for the top: LEF and one timing model per corner, each corner in
# a session of its own. The models are written from constraints without the
# input driving cell, which would otherwise be counted into every arc.
VIEW_SDC := $(PORT)/views/sdc
abstract-port: place-port
	$(call stage,$(PORT),abstract,$(PORT)/place.key flow/lib/abstract.tcl $(SDC_PORT),,\
	  mkdir -p $(VIEW_SDC) && cp $(SDC_DIR_PORT)/fast.sdc $(VIEW_SDC)/ && \
	  sed '/set_driving_cell/d' $(SDC_DIR_PORT)/common.sdc > $(VIEW_SDC)/common.sdc && \
	  for corner in SS TT FF; do \
	    $(PORT_ENV) LEVEL=rtr_port CORNER=$$corner ODB=$(PORT)/3_place.odb SDC=$(VIEW_SDC)/fast.sdc \
	      $(call openroad_run,$(PORT)/abstract_$$corner,flow/lib/abstract.tcl) || exit 1; \
	  done)

# top level, with the partition as a macro from its abstract
TOP_ENV = LEVEL_DIR=$(TOP) SYNTH_DIR=$(TOP)/synth SDC_DIR=$(SDC_DIR_TOP) PORT_VIEWS=$(PORT)/views

floorplan-top: synth-top abstract-port
	$(call stage,$(TOP),floorplan,$(TOP)/synth.key $(PORT)/abstract.key flow/drammen_rtr/setup.tcl flow/drammen_rtr/floorplan.tcl $(FLOW_LIB) $(SDC_TOP),,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/floorplan,flow/drammen_rtr/floorplan.tcl))

pdn-top: floorplan-top
	$(call stage,$(TOP),pdn,$(TOP)/floorplan.key flow/drammen_rtr/pdn.tcl,,\
	  $(TOP_ENV) $(call openroad_run,$(TOP)/pdn,flow/drammen_rtr/pdn.tcl))

place-top: pdn-top
	$(call stage,$(TOP),place,$(TOP)/pdn.key flow/drammen_rtr/place.tcl,,\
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

.PHONY: synth-port synth-top count-port floorplan-port pdn-port place-port check-port ci-place abstract-port
.PHONY: floorplan-top pdn-top place-top check-top
