"""Sets the flow's per-endpoint slack (scripts/slack_correlation.tcl) against a
sign-off run's (timing/func/CORNER/sta.tsv), for endpoints whose sign-off slack
is under 1 ns. Prints one table row per corner and side. A report, not a
check; it stops on a file it cannot read or a corner with no endpoint in
common.

usage: slack_correlation.py FLOW_DIR SIGNOFF_DIR"""
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def signoff_slacks(signoff_dir, corner):
    slacks = {}
    with open(f"{signoff_dir}/timing/func/{CORNERS[corner]}/sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
                continue
            key = (fields[1], fields[5])
            slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
    return slacks


def flow_slacks(flow_dir, corner):
    slacks = {}
    with open(f"{flow_dir}/slack_{corner}.tsv") as table:
        for line in table:
            side, pin, slack = line.rstrip("\n").split("\t")
            # The repair round renames the port nets, never the ports.
            key = (side, pin)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def main():
    flow_dir, signoff_dir = sys.argv[1:3]
    print(f"{'corner':8} {'check':5} {'endpoints':>9} {'mean':>8} {'min':>8} {'max':>8} {'within 20 ps':>12}  worst difference at")
    for corner in CORNERS:
        signoff = signoff_slacks(signoff_dir, corner)
        flow = flow_slacks(flow_dir, corner)
        if not signoff.keys() & flow.keys():
            sys.exit(f"no endpoint in common at {corner}")
        for side, check in (("max", "setup"), ("min", "hold")):
            pairs = [(flow[key] - slack, key[1]) for key, slack in signoff.items()
                     if key[0] == side and slack < 1.0 and key in flow]
            if not pairs:
                print(f"{corner:8} {check:5} {0:9d}  no endpoint under 1 ns")
                continue
            differences = [difference for difference, _ in pairs]
            within = sum(abs(difference) <= 0.020 for difference in differences)
            worst = max(pairs, key=lambda pair: abs(pair[0]))
            print(f"{corner:8} {check:5} {len(pairs):9d} {statistics.mean(differences) * 1000:+7.1f}p"
                  f" {min(differences) * 1000:+7.1f}p {max(differences) * 1000:+7.1f}p {within:12d}  {worst[1]}")


if __name__ == "__main__":
    main()
