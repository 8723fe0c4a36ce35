include flow.mk

.PHONY: synth floorplan global_place place ci

synth: flow-synth
floorplan: flow-floorplan
global_place: flow-global-place
place: flow-place
ci: flow-ci
