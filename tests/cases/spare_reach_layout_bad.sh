#!/usr/bin/env bash
# The spare reach check must pass on the top's spare layout and fail on a copy without the cluster
# nearest to the layout's worst logic cell. Run from the project root after make spare-final.
set -u -o pipefail

layout=${1:-build/spare/bsar_top/final.def}
work=${2:-build/tests/spare_reach_layout_bad}
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
rm -rf "$work"
mkdir -p "$work"
[ -r "$layout" ] || { echo "FAIL: no layout at $layout"; exit 1; }
views=()
for view in asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x128 fakeram7_256x32 fakeregfile_64x64; do
  views+=(--lef "$lef/$view.lef")
done
for part in bsar_slice bsar_ingress; do
  views+=(--lef "$(dirname "$layout")/../$part/views/$part.lef")
done

check() {
  python3 scripts/check_spare_reach.py --def "$1" "${views[@]}" --level bsar_top --limit 65 > "$2" 2>&1
}

# Layout as built
check "$layout" "$work/built.log"
status=$?
if [ "$status" -ne 0 ]; then
  tail -5 "$work/built.log"
  echo "FAIL: the check rejects the built layout (exit $status)"
  exit 1
fi

# The cluster nearest to the worst cell of the INVx1 reach goes, with its tie nets
worst=$(sed -n 's/^SPARE reach bsar_top INVx1 .* at (\([0-9.]*\), \([0-9.]*\))$/\1 \2/p' "$work/built.log")
[ -n "$worst" ] || { echo "FAIL: no INVx1 reach line in $work/built.log"; exit 1; }
cluster=$(python3 - "$layout" $worst <<'PYTHON'
import re
import sys

path, x, y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
best = None
for name, px, py in re.findall(r"- (spare_c\d+)_inv0 \S+ .*?\( (\d+) (\d+) \)", open(path).read()):
    distance = abs(int(px) / 1000 - x) + abs(int(py) / 1000 - y)
    if best is None or distance < best[0]:
        best = (distance, name)
print(best[1] if best else "")
PYTHON
)
[ -n "$cluster" ] || { echo "FAIL: no spare inverter in $layout"; exit 1; }
python3 - "$layout" "$cluster" "$work/without_cluster.def" <<'PYTHON'
import sys

path, cluster, out = sys.argv[1], sys.argv[2] + "_", sys.argv[3]
lines = open(path).readlines()
kept, headers, section, skip, removed = [], {}, None, False, {}
for line in lines:
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]):
        section = words[0]
        headers[section] = len(kept)
        removed[section] = 0
    elif words[:1] == ["END"] and words[1:2] == [section]:
        section = None
    elif section and words[:1] == ["-"]:
        skip = words[1].startswith(cluster)
        removed[section] += skip
    if not skip:
        kept.append(line)
    if skip and line.rstrip().endswith(";"):
        skip = False
for name, index in headers.items():
    count = int(kept[index].split()[1]) - removed[name]
    kept[index] = f"{name} {count} ;\n"
open(out, "w").writelines(kept)
PYTHON
check "$work/without_cluster.def" "$work/without_cluster.log"
status=$?
grep '^SPARE reach' "$work/without_cluster.log"
if [ "$status" -ne 0 ] && grep -q '^SPARE reach bsar_top .* FAIL' "$work/without_cluster.log"; then
  echo "PASS: the check rejects the top without cluster $cluster"
  exit 0
fi
tail -5 "$work/without_cluster.log"
echo "FAIL: the check accepted the top without cluster $cluster (exit $status)"
exit 1
