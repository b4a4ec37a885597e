#!/usr/bin/env bash
# Seal ring and fill for the GDS
set -euo pipefail

action=$1
kit=$PDK_ROOT/ihp-sg13g2
scripts=$kit/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit/libs.tech/klayout

case $action in
  seal)
    # draw the kit's seal ring around the whole die
    output=$2
    side=$3
    echo "seal_fill: seal ring of $side um into $output"
    mkdir -p "$(dirname "$output")"
    klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
      -rd width="$side" -rd height="$side" -rd output="$output"
    ;;
  fill)
    # Fill in tiles first, then the kit's metal fill in what is left.
    # The kit's Activ and GatPoly step had not ended after 27 minutes and
    # 14 GB on this die, so fill_tiles.py does that part. Its metal tiles go
    # first because the kit's 1 um squares on a fixed 2.5 or 3 um grid would
    # otherwise leave no room between the routes for them.
    gds=$2
    fill_script=$(dirname "$0")/fill_tiles.py
    layer_map=$KLAYOUT_PATH/tech/sg13g2.lyp
    tiled=${gds%.gds}_tiled.gds
    filled=${gds%.gds}_filled.gds
    for needed in "$gds" "$fill_script"; do
      if [[ ! -f $needed ]]; then
        echo "seal_fill: $needed not found" >&2
        exit 1
      fi
    done
    echo "seal_fill: filling $gds"
    timeout 1200 klayout -b -r "$fill_script" \
      -rd input="$gds" -rd output="$tiled" -rd layer_map="$layer_map" -rd threads=4
    timeout 1200 klayout -n sg13g2 -zz -r "$scripts/filler.py" \
      -rd output_file="$filled" -rd no_activ "$tiled"
    rm -f "$tiled"

    # check every density limit before the result replaces the stream
    timeout 600 klayout -b -r "$fill_script" \
      -rd mode=check -rd input="$filled" -rd layer_map="$layer_map" -rd threads=4
    mv "$filled" "$gds"
    echo "seal_fill: filled $gds"
    ;;
  *)
    echo "seal_fill: unknown action $action" >&2
    exit 2
    ;;
esac
