#!/usr/bin/env bash
# ==========================================================================
# eqcheck.sh : prove a netlist of sre_top equal to the RTL
# ==========================================================================
# eqcheck.sh NETLIST STAGES FOLDER RTL_LIST [IGNORED_CELLS]
#
# eqcheck refuses a path through a link and inputs in its own folder, so
# the job runs in the real FOLDER with its inputs copied one level down.
# Output ports named in REMOVE_PORTS are taken off the reference and off
# the copy of the netlist: the stitched scan outputs, which the RTL ties low.

set -euo pipefail

netlist=$1
stages=$2
folder=$3
rtl_list=$4
ignored=${5:-}
top=${TOP:-sre_top}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${THREADS:-8}
params=${SYNTH_PARAMS:-}
here=$(pwd -P)

mkdir -p "$folder"
folder=$(cd "$folder" && pwd -P)
rm -rf "$folder/in" "$folder"/*.log "$folder/report.json"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/net.v"
remove_ports=${REMOVE_PORTS:-}
for port in $remove_ports; do
  python3 - "$folder/in/net.v" "$port" <<'PYTHON'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"eqcheck.sh: no output {port} in {path}")
open(path, "w").write(text)
PYTHON
done
cp -r "$stages" "$folder/in/stages"

# Libraries, slow corner, as in synthesis
libs=()
for vt in LVT SLVT; do
  libs+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram_256x128 fakeram7_256x32 fakeregfile_128x64; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done

# Reference from the RTL
rtl=()
while read -r file; do
  [[ -n $file ]] && rtl+=("$here/$file")
done < "$rtl_list"
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
param_flags=()
for param in $params; do param_flags+=(-G "$param"); done
for port in $remove_ports; do param_flags+=(--remove-port "$port"); done
if ! gatesyn ref --top "$top" "${lib_flags[@]}" "${param_flags[@]}" -o "$folder/in/ref.v" \
     --findings "$folder/in/findings.txt" "${rtl[@]}" > "$folder/ref.log" 2>&1; then
  tail -n 20 "$folder/ref.log"
  echo "eqcheck: the reference could not be written" >&2
  exit 1
fi

# Job
lib_list=$(printf "'%s', " "${libs[@]}")
ignored_list=""
[[ -n $ignored ]] && ignored_list="ignored_cells: [$(printf "'%s', " $ignored | sed 's/, $//')]"
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@THREADS@|$threads|" \
    -e "s|^@IGNORED@\$|$ignored_list|" "$here/tools/eqcheck.yaml" > "$folder/job.yaml"

echo "eqcheck: running in $folder"
status=0
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h 'Verdict' "$folder/eqcheck.log" "$folder/run.log" 2>/dev/null | tail -n 1 || true
if [[ $status -ne 0 ]]; then
  echo "eqcheck: exit $status, not proved" >&2
  exit 1
fi
