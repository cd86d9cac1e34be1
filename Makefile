BUILD ?= build
THREADS ?= 4
SLOTS ?= 8

.PHONY: all lint sim bench model synth place signoff-early check-floorplan ci clean

all: place

include tools/tools.mk
include tb/tb.mk
include protocol/protocol.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
