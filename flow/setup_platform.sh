#!/usr/bin/env bash
# Run-time platform copy

set -euo pipefail

final=$1
destination=$1.new
srams=$2
source_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
here=$(cd "$(dirname "$0")/.." && pwd)

# Start from an empty folder
echo "Building platform copy in $final"
rm -rf "$destination"
mkdir -p "$destination"

# Copy settings, rules and decks
# The downloader script is left out because its list names the withdrawn
# two-port 1024x32 memory.
for item in "$source_dir"/*; do
  name=$(basename "$item")
  case $name in
    lef | lib | gds | cdl | verilog | sg13g2_update.py) ;;
    *) cp -a "$item" "$destination/" ;;
  esac
done

# Copy the standard cell, pad and technology views
# No memory view comes along here, so a withdrawn one can never slip in.
for folder in lef lib gds cdl verilog; do
  mkdir -p "$destination/$folder"
  find "$source_dir/$folder" -maxdepth 1 -type f ! -name 'RM_IHPSG13_*' \
    -exec cp {} "$destination/$folder/" \;
done

# Copy the views of each SRAM that the design instantiates
# They come from the kit itself. The stock platform's Liberty gives the read
# data pins a max_capacitance of "6.4e-14" in a pF library, which stops
# repair_design (RSZ-0169), and its GDS is another release than the kit's.
for sram in $srams; do
  for folder in lef gds cdl verilog; do
    cp "$sram_dir/$folder/$sram".* "$destination/$folder/"
  done
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    cp "$sram_dir/lib/${sram}_$corner.lib" "$destination/lib/"
  done
  echo "  views of $sram copied from the kit"
done

# Count the withdrawn macro in every file of the copy
"${PYTHON_EXE:-python3}" "$here/scripts/check_withdrawn_macro" "$destination" > "$destination.check.log" || {
  grep -v '^ok ' "$destination.check.log"
  echo "platform copy shows the withdrawn macro; see $destination.check.log"
  exit 1
}
tail -1 "$destination.check.log"

# Swap the checked copy in
rm -rf "$final"
mv "$destination" "$final"
mv "$destination.check.log" "$final.check.log"

# Date the copy now, since the stock files keep the install's dates
touch "$final/config.mk"
