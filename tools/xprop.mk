# Four-state simulator for the reset check (scripts/own_checks.mk)
XPROP_TOOL := poppy
XPROP_RUN = $(XPROP_TOOL) sim --top xprop_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -f
