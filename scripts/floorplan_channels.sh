#!/usr/bin/env bash
# Read channel figures of a base layout

set -euo pipefail

LAYOUT_DIR=${LAYOUT_DIR:-build/cre}
OUT=${OUT:-build/floorplan_channels}
THREADS=${THREADS:-2}
PERIODS=${PERIODS:-"1000 952"}
PICTURE=${PICTURE:-$OUT/congestion.png}
PYTHON=${PYTHON:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LEF_DIR=$FLOW_HOME/platforms/asap7/lef
LEFS="--lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef --lef $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef --lef $LEF_DIR/fakeram_256x64.lef"

say() { echo "floorplan channels: $*"; }

# Take the router's command line from the tool include
pnr_run=$(make -s --no-print-directory -f tools/tools.mk --eval 'pnr-command: ; @echo $(PNR_RUN)' pnr-command \
    THREADS="$THREADS")
mkdir -p "$OUT"
for file in final.def final.odb 3_cts.odb 4_route.spef floorplan.json; do
    [ -f "$LAYOUT_DIR/$file" ] || { say "no $LAYOUT_DIR/$file"; exit 1; }
done

# Count the cells in each channel half
say "cells in the channels of $LAYOUT_DIR/final.def"
$PYTHON scripts/channel_cells.py --def "$LAYOUT_DIR/final.def" --floorplan "$LAYOUT_DIR/floorplan.json" $LEFS \
    --halo 1.08 --report "$OUT/channel_cells.txt" >"$OUT/channel_cells.log"

# Route the tree database globally and map its usage
say "global route of $LAYOUT_DIR/3_cts.odb"
CHANNEL_DB=$LAYOUT_DIR/3_cts.odb CHANNEL_OUT=$OUT $pnr_run scripts/channel_congestion.tcl >"$OUT/congestion.log" 2>&1 ||
    { tail -n 20 "$OUT/congestion.log"; say "congestion run failed"; exit 1; }
$PYTHON scripts/congestion_picture.py --map "$OUT/congestion_map.csv" --floorplan "$LAYOUT_DIR/floorplan.json" \
    --def "$LAYOUT_DIR/final.def" --macro-size 16.72 42.00 --panel M2,M3,M4 --panel M5,M6,M7 --png "$PICTURE"

# Time the read path at each period
for period in $PERIODS; do
    say "read path timing at $period ps"
    CHANNEL_DB=$LAYOUT_DIR/final.odb CHANNEL_SPEF=$LAYOUT_DIR/4_route.spef CHANNEL_SDC=constraints/cre_func.sdc \
        CHANNEL_PERIOD=$period CHANNEL_REPORT=$OUT/timing_$period.txt \
        $pnr_run scripts/channel_timing.tcl >"$OUT/timing_$period.log" 2>&1 ||
        { tail -n 20 "$OUT/timing_$period.log"; say "timing run at $period ps failed"; exit 1; }
done
say "reports in $OUT"
