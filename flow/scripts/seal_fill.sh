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
    # fill the metals in the top cell
    # Activ and GatPoly fill is left out, since it takes hours on a die this
    # size. The cells themselves keep Activ and GatPoly over their minimum density.
    gds=$2
    filled=${gds%.gds}_filled.gds
    echo "seal_fill: filling $gds"
    klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$filled" -rd no_activ "$gds"
    mv "$filled" "$gds"
    echo "seal_fill: filled $gds"
    ;;
  *)
    echo "seal_fill: unknown action $action" >&2
    exit 2
    ;;
esac
