#!/usr/bin/env python3
"""Metal case: one spare two-input gate rewired as a metal-only change would, with its used list."""

import re
import sys

layout, spare, out, used_out = sys.argv[1:5]
with open(layout) as handle:
    text = handle.read()

REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
OTHER = re.compile(r"(TIE|FILLER|DECAP|TAPCELL|fakeram)")
OUTPUTS = ("Y", "CON", "SN", "QN")

# PLACES
places = {}
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
if spare not in places:
    raise SystemExit(f"no spare {spare} in {layout}")
if not re.search(r"NAND2|NOR2", places[spare][0]):
    raise SystemExit(f"{spare} is {places[spare][0]}, not a two-input gate")
spare_x, spare_y = places[spare][1:]
cluster = spare.rsplit("_", 1)[0]
prefix = spare.split("_")[0] + "_"


def distance(instance):
    _, x, y = places[instance]
    return abs(x - spare_x) + abs(y - spare_y)


def logic(instance):
    master = places.get(instance, ("",))[0]
    return (bool(master) and not instance.startswith(prefix) and not REPEATER.match(master)
            and not REGISTER.match(master) and not OTHER.match(master))


# NETS
section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
nets = {}
for statement in section.group(2).split(";\n"):
    match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
    if match:
        body = match.group(2)
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])

spare_pins = {(instance, pin): net for net, connections in nets.items() for instance, pin in connections
              if instance == spare}
ties = [net for net in spare_pins.values() if not net.startswith(cluster + "_lo")]
if ties or (spare, "Y") in spare_pins or len(spare_pins) != 2:
    raise SystemExit(f"{spare} is not an unused spare: {spare_pins}")

# The cut takes the logic input nearest to the spare off a net that a logic
# gate drives, and the second input reads the nearest register output, so
# the new gate closes no loop.
cut = gate = None
enable = None
for net, connections in nets.items():
    pins = {pin for _, pin in connections}
    if net.startswith("clknet") or "PIN" in {instance for instance, _ in connections} or pins & {"CLK", "SE", "SI"}:
        continue
    drivers = [(instance, pin) for instance, pin in connections if pin in OUTPUTS]
    if len(drivers) != 1:
        continue
    driver, driver_pin = drivers[0]
    if driver_pin == "Y" and logic(driver):
        for instance, pin in connections:
            if instance != driver and logic(instance) and pin not in OUTPUTS:
                if cut is None or distance(instance) < distance(cut[1]):
                    cut, gate = (net, instance, pin), driver
    elif driver_pin == "QN" and REGISTER.match(places.get(driver, ("",))[0]) and not driver.startswith(prefix):
        if enable is None or distance(driver) < distance(enable[1]):
            enable = (net, driver)
if cut is None or enable is None:
    raise SystemExit(f"no logic net near {spare} in {layout}")
net, load, load_pin = cut

# REWIRING
for (instance, pin) in spare_pins:
    text = text.replace(f" ( {instance} {pin} )", "", 1)
load_entry = f" ( {load} {load_pin} )"
if text.count(load_entry) != 1:
    raise SystemExit(f"{load}/{load_pin} is on {text.count(load_entry)} nets")
text = text.replace(load_entry, "", 1)
for target, pin in ((net, "A"), (enable[0], "B")):
    head = re.search(rf"^\s*- {re.escape(target)} ", text, re.M)
    text = text[:head.end()] + f"( {spare} {pin} ) " + text[head.end():]
new_net = f"eco_{spare}_out"
end = re.search(r"^END NETS", text, re.M)
text = text[:end.start()] + f"    - {new_net} ( {spare} Y ){load_entry} + USE SIGNAL ;\n" + text[end.start():]
text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", text, count=1, flags=re.M)

with open(out, "w") as handle:
    handle.write(text)
with open(used_out, "w") as handle:
    handle.write(f"set spare_used {{{spare}}}\n")
print(f"{spare}: A on {net} from {gate}, B on {enable[0]} from {enable[1]}, Y drives {load}/{load_pin} "
      f"{distance(load) / 1000:.1f} um away")
