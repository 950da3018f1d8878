#!/bin/sh
set -e

# Deliberate test bug: the register of stream_out_valid is moved onto the clock root, and that
# clock-tree database, with its placement estimate, takes the place of the hand-off's.
: "${FLOW_HOME:=/opt/orfs/flow}"
export FLOW_HOME
results=build/flow/fxc/results/asap7/fxc
FXC_TEST_DATABASE=$results/base/4_cts.odb FXC_TEST_WORK=$results/eco \
	openroad -no_init -no_splash -threads 1 -exit tests/own/moved_flop.tcl
mv $results/eco/moved.odb $results/eco/6_final.odb
mv $results/eco/moved.spef $results/eco/6_final.spef
