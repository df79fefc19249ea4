import json
import sys

report_path, share = sys.argv[1], float(sys.argv[2])
with open(report_path) as report_file:
    report = json.load(report_file)

drop = report.get("figures", {}).get("ir_drop_pct")
if drop is None:
    print(f"drop_share: no ir_drop_pct in {report_path}")
    sys.exit(1)
if drop > share:
    print(f"drop_share: FAIL {drop:.2f}% above the block's share of {share}%")
    sys.exit(1)
print(f"drop_share: pass {drop:.2f}%, at most {share}%")
