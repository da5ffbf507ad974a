.DEFAULT_GOAL := help

help:
	@echo "targets: synth-port synth-top place-port abstract-port place-top check-port check-top ci-place count-port"

.PHONY: help

include $(wildcard mk/*.mk)
