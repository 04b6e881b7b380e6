#!/bin/sh
cd "$(dirname "$0")/.." && exec ${SIM_FOUR_STATE:?must name the four-state simulator command} tests/sram_wrapper_tb.sv rtl/gpdm_sram_256x128.sv sim/fakeram_256x128.v
