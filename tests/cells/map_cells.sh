#!/bin/sh
# usage: map_cells.sh NETLIST OUTPUT
# The kit ships Verilog models of its RVT cells only. Every flavour takes the RVT model of the
# same cell, and flip-flops take the delayed copy in delayed_flops.v.
set -eu
sed -E \
  -e 's/\b(SDFHx[0-9]|DFFHQNx[0-9])_ASAP7_75t_(L|SL|R)\b/\1_delayed/g' \
  -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
  "$1" >"$2"
