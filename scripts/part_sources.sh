# =============================================================================
# part_sources.sh    Part, RTL list and testbench copies of the own checks
# =============================================================================

# Sourced by the simulation scripts, which define fail. PART comes from make,
# and a direct call without it runs the base part.
part=${PART:-scafell_tce}
case $part in
  scafell_tce)      core_prefix="" ;;
  scafell_tce_h256) core_prefix="u_core." ;;
  *)                fail "no part '$part', PART must be scafell_tce or scafell_tce_h256" ;;
esac

# RTL of the part, as paths below the project root: the base part's list and
# the wrapper of the deep-history part.
part_rtl() {
  grep -v '^\s*$' "$root/tb/rtl.f"
  [ "$part" = scafell_tce ] || echo "rtl/$part.v"
}

# Testbench of the part: the file itself for the base part, and for the
# deep-history part a copy in FOLDER that instantiates scafell_tce_h256,
# reaches each unit below u_core, and touches each capture ring's second bank
# wherever it touches the first. KIND is rtl or netlist, whose flat names are
# escaped. Prints the path to use.
part_testbench() {
  local source=$1 folder=$2 kind=$3
  if [ "$part" = scafell_tce ]; then
    echo "$source"
    return
  fi
  local copy=$folder/$(basename "$source") first units banks
  mkdir -p "$folder"

  # Top module and units
  if [ "$kind" = netlist ]; then
    units='s/\bdut\.\\u_/dut.\\u_core.u_/g'
  else
    units='s/\bdut\.\([A-Za-z_]\)/dut.u_core.\1/g'
  fi
  sed -e "s/^\(\s*\)scafell_tce dut (/\1$part dut (/" -e "$units" "$source" > "$copy.units"
  grep -q "^\s*$part dut (" "$copy.units" || fail "no scafell_tce dut in $source"

  # Second banks. A statement on a first bank is repeated for the second, the
  # next line with it where the statement goes on there.
  first=$(grep -o 'u_capture_ring_[0-3]\.u_ram\.u_regfile' "$source" | wc -l)
  sed -e '/count += (dut\.u_core\.u_capture_ring_[0-3]\.u_ram\./{N;p;s/\.u_ram\.u_regfile/.g_bank_1.u_ram.u_regfile/g;b}' \
      -e '/u_core\.u_capture_ring_[0-3]\.u_ram\.u_regfile/{p;s/\.u_ram\.u_regfile/.g_bank_1.u_ram.u_regfile/g}' \
      "$copy.units" > "$copy"
  banks=$(grep -o 'g_bank_1\.u_ram\.u_regfile' "$copy" | wc -l)
  [ "$banks" -eq "$first" ] || fail "$copy names $banks second banks for $first first banks"
  rm "$copy.units"
  echo "$copy"
}
