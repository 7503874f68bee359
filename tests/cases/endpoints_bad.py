#!/usr/bin/env python3
# Bad case of the endpoint comparison
#
# Writes the setup and hold reports of a start and a fix, in the form of report_checks -format end, in
# which one endpoint that the fix does not reach lost 20 ps of setup slack, more than 2% of 870 ps.

import sys

folder = sys.argv[1]
rows = {
    "setup": [("u_a.q_reg/D", 100.0, 100.0), ("u_b.q_reg/D", 50.0, 30.0), ("u_fix.q_reg/D", 300.0, 250.0)],
    "hold": [("u_a.q_reg/D", 20.0, 20.5), ("u_b.q_reg/D", 15.0, 15.0), ("u_fix.q_reg/D", 40.0, 35.0)],
}
for side, endpoints in rows.items():
    for stage, column in (("before", 1), ("after", 2)):
        with open(f"{folder}/{stage}.{side}", "w") as handle:
            handle.write("Endpoint                                Required    Arrival      Slack\n")
            handle.write("-" * 72 + "\n")
            for row in endpoints:
                slack = row[column]
                handle.write(f"{row[0]} (SDFHx1_ASAP7_75t_L) 900.00 {900.0 - slack:.2f} {slack:.2f} (MET)\n")
with open(f"{folder}/after.fix", "w") as handle:
    handle.write("u_fix.q_reg/D\n")
print(f"endpoints_bad: wrote the reports of {folder}")
