#!/bin/bash
# Proves a slice netlist equal to the RTL: equiv_slice.sh NETLIST WORKDIR
# Needs SLICE_RTL, KIT_SLOW_LIBS and SLICE_STAGES (the synthesis stages) in the
# environment. Scan is compared with scan_en at 0, and scan_out, which the RTL ties
# low, is taken off both designs.
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
here=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top wls_slice $(printf -- '--lib %s ' $KIT_SLOW_LIBS) --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $SLICE_RTL > "$work/ref.log" 2>&1
cp -r "$SLICE_STAGES" "$work/in/stages"

# The netlist without scan_out: the port becomes a plain wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(';')
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:header_end])
body = re.sub(r'\boutput\s+(\[1:0\]\s+)?scan_out\s*;', r'wire \1scan_out;', text[header_end:])
open(sys.argv[2], 'w').write(header + body)
PYTHON

libs=$(printf "'%s', " $KIT_SLOW_LIBS)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@THREADS@|${EQUIV_THREADS:-8}|" \
  "$here/tools/equiv_slice.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
