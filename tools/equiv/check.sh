#!/usr/bin/env bash
# Equivalence of one level's netlist against its RTL, ending with eqcheck's exit code
set -euo pipefail

# A failure before the check itself is no answer either
trap 'exit 5' ERR

if [ $# -lt 6 ]; then
    echo "check.sh: expected LEVEL NETLIST SYNTH_DIR TECH_TCL FILE_LIST WORK_DIR" >&2
    exit 5
fi
level=$1
netlist=$2
synth_dir=$3
tech=$4
file_list=$5
work=$(realpath -m "$6")
shift 6
here=$(realpath "$(dirname "$0")")
threads=${THREADS:-4}
synthesis=${SYNTH:-gatesyn}
checker=${EQCHECK:-eqcheck}

if [ ! -f "$synth_dir/stages/ladder.txt" ]; then
    echo "check.sh: $synth_dir/stages has no ladder.txt, so synthesis must be run again" >&2
    exit 5
fi
stages=$(realpath "$synth_dir/stages")

# Libraries, read as synthesis reads them
libraries=$(echo "source $tech; puts [join [concat \$liberty_cells(SS) \$macro_liberty]]" | tclsh)
library_options=()
for library in $libraries; do
    library_options+=(--lib "$library")
done

# eqcheck refuses a path through a symbolic link and inputs beside its job, so the
# job runs in the real folder and reads from the folder below it.
rm -rf "$work"
mkdir -p "$work/in"

# Reference and netlist without the scan outputs, which only the stitched chains drive
"$synthesis" ref --top "$level" "$@" "${library_options[@]}" --remove-port scan_out \
    --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $(cat "$file_list")
python3 "$here/remove_ports.py" "$netlist" "$work/in/netlist.v" scan_out

sed -e "s|@LIBERTY@|$(echo $libraries | sed 's/ /, /g')|" -e "s|@STAGES@|$stages|" \
    -e "s|@THREADS@|$threads|" "$here/$level.yaml" > "$work/job.yaml"

cd "$work"
status=0
"$checker" --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -5 eqcheck.out

# A pass may drop only the cells without logic, so that no gate goes unseen
if [ "$status" -eq 0 ]; then
    physical=$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)\w*\s' in/netlist.v || true)
    dropped=$(python3 -c 'import json; print(json.load(open("report.json"))["counted"]["instances_dropped"][1])')
    if [ "$dropped" != "$physical" ]; then
        echo "check.sh: eqcheck dropped $dropped cells of the netlist, which has $physical tap, filler and decap cells" >&2
        exit 5
    fi
    echo "check.sh: the $dropped cells dropped are the tap, filler and decap cells"
fi
exit $status
