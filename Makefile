.DEFAULT_GOAL := help

help:
	@echo "targets: synth-port place-port cts-port route-port eco-port final-port abstract-port synth-top place-top cts-top route-top eco-top final-top check-port check-top ci-place eco-case eco-slew-case own-checks check-cases model-insertion eco-margins rc-compare equiv-top signoff views views-verify timed-sim timed-sim-case txclk-phase"

.PHONY: help

include $(wildcard mk/*.mk)
