#!/bin/sh
# Run-time copies of the kit's cell models for each threshold flavour: cell_models.sh DIR
#
# The kit ships its models for RVT only. The LVT and SLVT cells have the same function, so
# their models are the RVT ones under the flavour's suffix. The primitives are guarded by
# defines in the files, so the three copies compile together.
set -eu

dir=$1
models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$dir"
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$file")
  cp "$file" "$dir/$name"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$dir/$(echo "$name" | sed "s/_RVT_/_${flavour}VT_/")"
  done
done
