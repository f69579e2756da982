#!/bin/sh
# Usage: flow/platform.sh OUT_DIR
set -eu
out=$1
stock=$FLOW_HOME/platforms/sky130hd
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros

rm -rf "$out"
mkdir -p "$out/sky130hd" "$out/sram"

# stock platform, linked
for entry in "$stock"/*; do
  [ "$(basename "$entry")" = config.mk ] && continue
  ln -s "$entry" "$out/sky130hd/"
done

# The SRAM LEFs carry no antenna data, so the antenna repair cannot see their inputs.
# Each input pin gets a gate area so that the router's checker and repair_antennas protect it.
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
      -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
      "$macros/lef/$name.lef" > "$out/sram/$name.lef"
  # The 0.04 ns slew limit on the address and mask pins is below what any driver gives at the slow corner.
  # Those pins get 0.75 ns instead, which repair and sign-off hold them to.
  sed -e 's/max_transition *: *0\.04 *;/max_transition       : 0.75;/' \
      "$macros/lib/${name}_TT_1p8V_25C.lib" > "$out/sram/${name}_TT_1p8V_25C.lib"
  test "$(grep -c ANTENNAGATEAREA "$out/sram/$name.lef")" -gt 40
  test "$(grep -c 'max_transition *: *0\.75;' "$out/sram/${name}_TT_1p8V_25C.lib")" -eq 3
  ! grep -q 'max_transition *: *0\.04' "$out/sram/${name}_TT_1p8V_25C.lib"
done

# Stock settings, then synthesis against the slow corner.
cat > "$out/sky130hd/config.mk" <<MAKE
include $stock/config.mk
export LIB_FILES = \$(SLOW_LIB_FILES)
MAKE
