#!/bin/sh
# GDS of a database, with the kit's cell and SRAM layouts: flow/gds.sh IN.odb OUT.gds
set -eu
odb=$1
gds=$2
platform=$FLOW_HOME/platforms/sky130hd
kit=$PDK_ROOT/sky130A/libs.ref
views=build/flow/views
rm -f "$gds"

# inputs
sources=$kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
for lef in "$views"/*.lef; do
  sources="$sources $kit/sky130_sram_macros/gds/$(basename "$lef" .lef).gds"
done
for file in "$odb" "$platform/sky130hd.lyt" "$platform/lef/sky130_fd_sc_hd.tlef" \
  "$platform/lef/sky130_fd_sc_hd_merged.lef" "$views"/*.lef $sources; do
  [ -f "$file" ] || { echo "gds: missing $file"; exit 1; }
done

# DEF
# KLayout also reads every LEF that lies beside the DEF, so its folder holds nothing else.
work=${gds%.gds}.stream
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
def=$work/$(basename "$gds" .gds).def
cat > "$work/def.tcl" <<EOF
read_db {$odb}
write_def {$def}
EOF
openroad -no_init -threads 4 -exit "$work/def.tcl" > "$work/def.log" 2>&1 || { tail -20 "$work/def.log"; exit 1; }
[ -f "$def" ] || { echo "gds: openroad wrote no $def"; exit 1; }

# run-time technology
# KLayout finds the .lyt's LEFs from the DEF's folder. Streamed from any other folder, the DEF loses
# its vias with only a warning.
python=${PYTHON_EXE:-python3}
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sky130hd.lyt" --output "$work/stock.lyt" \
  --lef-files "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" "$views"/*.lef \
  --reference-dir "$work"

# The stock map has no fill layers, and KLayout numbers an unmapped layer as it likes, so fill is
# mapped to the kit's fill layers here.
sed "s|layer_map('|layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'|" \
  "$work/stock.lyt" > "$work/klayout.lyt"

# stream
"$python" "$(dirname "$0")/gds.py" "$work/klayout.lyt" "$def" "$work/out.gds" $sources > "$work/stream.log" 2>&1 \
  || { tail -20 "$work/stream.log"; exit 1; }

# A LEF or via that KLayout cannot find is only a warning, and the GDS misses its shapes.
if grep -i "warning" "$work/stream.log"; then
  echo "gds: KLayout warnings, see $work/stream.log"
  exit 1
fi
mv "$work/out.gds" "$gds"
echo "$(tail -1 "$work/stream.log"), in $gds"
