# FOUR-STATE SIMULATOR
# The script adds the file list, the testbench top and the seed.
FOUR_STATE_SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps
