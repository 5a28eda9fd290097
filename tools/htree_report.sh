#!/usr/bin/env bash
# The H-tree report in the layout tool, on the design that HTREE_DB or HTREE_DEF names (see
# scripts/htree_report.tcl); exit 1 on a fault.
cd "$(dirname "$0")/.."
export FLOW_COMMANDS=tools/layout_commands.tcl
exec laypnr -exit -no_splash -threads 4 scripts/htree_report.tcl
