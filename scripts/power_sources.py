# Feed points for the top's sign-off: one per rail every 40 um on its M9 straps.
# python3 scripts/power_sources.py build/trk_top/final.def > points.toml
import re
import sys

PITCH = 40.0

text = open(sys.argv[1]).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
body = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)[1]

straps = {}
for statement in body.split(";"):
    name = re.match(r"\s*- (\S+)", statement)
    if not name or name[1] not in ("VDD", "VSS"):
        continue
    for x, y0, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", statement):
        straps.setdefault(name[1], []).append((int(x) / scale, int(y0) / scale, int(y1) / scale))

print("[power]")
for rail in ("VDD", "VSS"):
    columns = sorted(set(straps[rail]))
    points = []
    for x, y0, y1 in columns[::round(PITCH / (columns[1][0] - columns[0][0]))]:
        y = y0 + PITCH / 2
        while y <= y1:
            points.append(f'["M9", {x:.3f}, {y:.3f}]')
            y += PITCH
    print(f"sources.{rail} = [" + ", ".join(points) + "]")
