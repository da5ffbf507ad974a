# timed simulation, outside CI because it needs the routed partition and takes
# most of an hour

TIMED_NETLIST ?= $(PORT)/6_final.v
TIMED_SPEF ?= $(PORT)/views/rtr_port_CORNER.spef
TIMED_CORNERS ?= SS,FF
TIMED_TESTS ?= rate_switch,restart
TIMED_THREADS ?= 3
TIMED_OUT ?= build/timed
TIMED_ARGS = --netlist $(TIMED_NETLIST) --spef '$(TIMED_SPEF)' --lib-dir $(LIB_DIR) --threads $(TIMED_THREADS)

timed-sim: build/flow/lib/.done
	python3 scripts/timed_sim.py $(TIMED_ARGS) --corners $(TIMED_CORNERS) --tests $(TIMED_TESTS) --out $(TIMED_OUT)

# the bad input must trip the phase assertion and give a shorter phase than
# the summary of timed-sim
timed-sim-case: build/flow/lib/.done
	@mkdir -p $(TIMED_OUT)/cases
	@if python3 scripts/timed_sim.py $(TIMED_ARGS) --corners SS --tests restart --edit tests/cases/timed_sim_mux_enable.sed \
	    --reference $(TIMED_OUT)/summary.json --out $(TIMED_OUT)/cases/mux_enable > $(TIMED_OUT)/cases/mux_enable.log 2>&1; then \
	  echo "CASE FAIL timed_sim_mux_enable: the timed simulation passed on a bad input"; exit 1; \
	elif grep -q "phase of" $(TIMED_OUT)/cases/mux_enable/SS/restart.log && grep -q "^TIMED SHORTER" $(TIMED_OUT)/cases/mux_enable.log; then \
	  echo "CASE PASS timed_sim_mux_enable: $$(grep -m1 '^TIMED SHORTER' $(TIMED_OUT)/cases/mux_enable.log)"; \
	else \
	  echo "CASE FAIL timed_sim_mux_enable: no phase assertion, or no phase shorter than on the routed netlist"; \
	  tail -n 5 $(TIMED_OUT)/cases/mux_enable.log; exit 1; \
	fi

.PHONY: timed-sim timed-sim-case
