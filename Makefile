.DEFAULT_GOAL := help

help:
	@echo "targets: synth-port place-port cts-port route-port eco-port final-port abstract-port synth-top place-top cts-top route-top final-top check-port check-top ci-place own-checks signoff views"

.PHONY: help

include $(wildcard mk/*.mk)
