#!/usr/bin/env bash
# unoptimised elaborated size of every module, as the sign-off's rtl check builds it
set -euo pipefail

files=$1
out=$2
mkdir -p "$out"

# empty stand-ins for the cell and the macro
cat > "$out/stubs.sv" <<'STUBS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
                        input clk, input ce_in);
endmodule
STUBS

cat > "$out/elaborate.ys" <<SCRIPT
read_slang --keep-hierarchy --empty-blackboxes -f $files $out/stubs.sv --top iprs
hierarchy -top iprs
proc
wreduce
alumacc
techmap
tee -q -o $out/stat.txt stat
SCRIPT

/usr/bin/time -f "elaboration: %e s, %M kB" yosys -q -s "$out/elaborate.ys" > "$out/yosys.log" 2>&1 || {
  tail -n 20 "$out/yosys.log"
  echo "elaboration failed"
  exit 1
}
tail -n 1 "$out/yosys.log"

# modules by cell count, largest first
awk '/^=== / { module = $2 } /^ +[0-9]+ +cells$/ && module != "" { print $1, (module == "design" ? "(whole design)" : module); module = "" }' \
  "$out/stat.txt" | sort -n -r > "$out/modules.txt"
[ -s "$out/modules.txt" ] || { echo "no module sizes in $out/stat.txt"; exit 1; }
head -n 15 "$out/modules.txt"
