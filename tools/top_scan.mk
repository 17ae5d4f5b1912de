# Simulator for the top's scan shift, named for flow/top_scan.mk

# Poppy compiles and runs in one call. The Liberty models carry no timing, so no SDF is read.
TOP_SCAN_TIMEOUT ?= 1800
TOP_SCAN_SIM = timeout $(TOP_SCAN_TIMEOUT) poppy sim --seed 1 --timescale 1ns/1ps --threads 4 --build-threads 4 -nospecify
