# simulation: Poppy compiles and runs a bench in one step, in four states,
# with every flop unknown at the start
SIM_VERSION := $(shell poppy --version 2>&1)
simulate = poppy sim --timescale 1ns/1ps $(1)
