# four-state simulator for the testbench runs
SIM_RUN = poppy sim --threads 1 --timescale 1ns/1ps
