"""Trunk net currents against the kit's electromigration limits"""

import csv
import math
import sys

sys.path.insert(0, "scripts")
from clock_reports import read_report

CHECKS = "build/checks/gienah_efc/clock"
FREQUENCY_MHZ = {"clk_core": 140.0, "clk_fab": 66.0, "clk_dl": 40.0}
VOLTAGES = {"typical": 1.20, "fast": 1.32}
FAST_SLEW_SPAN = 0.6

# Kit limits, process specification section 2.15, average current for 11 years at 105 C
CUT_LIMIT_MA = 0.4
WIRE_LIMIT_MA_PER_UM = 2.0
NARROW_LIMIT_MA = 0.6
TRUNK_WIDTH_UM = 0.40

# Scale to 15 years at 125 C with Black's law
EXPONENT = 2.0
ACTIVATION_EV = 0.9
BOLTZMANN_EV = 8.617e-5
life_factor = (11.0 / 15.0) ** (1.0 / EXPONENT)
heat_factor = math.exp(-ACTIVATION_EV / (EXPONENT * BOLTZMANN_EV) * (1.0 / 378.15 - 1.0 / 398.15))
scale = life_factor * heat_factor
print(f"limit scale for 15 years at 125 C: {life_factor:.3f} (life) x {heat_factor:.3f} (temperature) = {scale:.3f}")
print(f"  cut {CUT_LIMIT_MA} mA -> {CUT_LIMIT_MA * scale:.3f} mA, 0.40 um segment "
      f"{WIRE_LIMIT_MA_PER_UM * TRUNK_WIDTH_UM} mA -> {WIRE_LIMIT_MA_PER_UM * TRUNK_WIDTH_UM * scale:.3f} mA, "
      f"0.20 um line {NARROW_LIMIT_MA} mA -> {NARROW_LIMIT_MA * scale:.3f} mA")

# Clock and fast-corner driver slew of each tree net
clock_of = {}
slew_of = {}
for row in read_report(f"{CHECKS}/func_fast.tsv")[1]:
    key = row["net"].replace("\\", "")
    clock_of[key] = row["clock"]
    if row["kind"] in ("driver", "port"):
        slew_of[key] = row["slew_ns"]

nets = []
with open(sys.argv[1]) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = row["net"]
        clock = clock_of.get(name.replace("\\", ""))
        if clock is None:
            raise SystemExit(f"no clock for {name}")
        capacitance = float(row["pin_pf"]) + float(row["wire_pf"])
        frequency = FREQUENCY_MHZ[clock] * 1e6
        charge = capacitance * 1e-12 * VOLTAGES["fast"]
        slew = slew_of[name.replace("\\", "")]
        edge = slew * 1e-9 / FAST_SLEW_SPAN
        # One triangular pulse of the whole charge on each edge, as long as the driver's full edge
        rms = charge * math.sqrt(8.0 * frequency / (3.0 * edge))
        peak = 2.0 * charge / edge
        nets.append(dict(row, clock=clock, capacitance=capacitance, frequency=frequency,
                         typical=capacitance * 1e-12 * VOLTAGES["typical"] * frequency * 1e3,
                         fast=charge * frequency * 1e3, rms=rms * 1e3, peak=peak * 1e3, slew=slew))

nets.sort(key=lambda item: -item["fast"])
print(f"{len(nets)} trunk nets; average current in one direction C*V*f, RMS and peak of a triangular pulse per edge")
print("net  driver  master  loads  C pF (pins + wire)  f MHz  I_avg 1.2 V  I_avg 1.32 V  fast slew ns  I_rms  I_peak (mA)")
for item in nets[:8]:
    print(f"  {item['net']}  {item['driver']}  {item['master']}  {item['loads']}  {item['capacitance']:.4f} "
          f"({float(item['pin_pf']):.4f} + {float(item['wire_pf']):.4f})  {item['frequency'] / 1e6:.0f}  "
          f"{item['typical']:.4f}  {item['fast']:.4f}  {item['slew']:.4f}  {item['rms']:.3f}  {item['peak']:.2f}")
worst = nets[0]
print(f"worst net {worst['net']}: average {worst['typical']:.4f} mA at 1.2 V, {worst['fast']:.4f} mA at 1.32 V")
print(f"  single cut at its driver: {worst['fast'] / CUT_LIMIT_MA:.1%} of the kit's {CUT_LIMIT_MA} mA, "
      f"{worst['fast'] / (CUT_LIMIT_MA * scale):.1%} of the scaled {CUT_LIMIT_MA * scale:.3f} mA")
segment = WIRE_LIMIT_MA_PER_UM * TRUNK_WIDTH_UM
print(f"  0.40 um segment at its driver: {worst['fast'] / segment:.1%} of the kit's {segment:.2f} mA, "
      f"{worst['fast'] / (segment * scale):.1%} of the scaled {segment * scale:.3f} mA")
print(f"  with the slow corner's 1.12 capacitance scale: {worst['fast'] * 1.12:.4f} mA, "
      f"{worst['fast'] * 1.12 / (CUT_LIMIT_MA * scale):.1%} of the scaled cut limit")
print(f"  RMS {worst['rms']:.3f} mA and peak {worst['peak']:.2f} mA: the kit gives no RMS or peak limit")
worst_rms = max(nets, key=lambda item: item["rms"])
print(f"highest RMS: {worst_rms['net']} {worst_rms['rms']:.3f} mA (slew {worst_rms['slew']:.4f} ns)")
for clock in FREQUENCY_MHZ:
    mine = [item for item in nets if item["clock"] == clock]
    top = max(mine, key=lambda item: item["fast"])
    print(f"{clock}: {len(mine)} trunk nets, worst {top['net']} {top['capacitance']:.4f} pF, {top['fast']:.4f} mA at 1.32 V")
