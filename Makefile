# Roseburg-SWC build. Every result lands under build/.

BUILD ?= build
THREADS ?= 8

.PHONY: all bench model synth floorplan place cts route finish signoff clean

all: place

include tools/*.mk
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard murphi/*.mk)
include $(wildcard scripts/*.mk)

clean:
	rm -rf $(BUILD)/*
