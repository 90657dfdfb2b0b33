import os
import re
import shutil
import sys

# A copy of the view set with one view damaged; the other files are links to the originals.
DAMAGES = {
    "turned_pin": ("dalea_ifs.lef", r"(PIN scan_in\[7\]\n\s*DIRECTION )INPUT", r"\1OUTPUT"),
    "narrow_bus": ("dalea_ifs.v", r"output \[7:0\] scan_out;", "output [6:0] scan_out;"),
    "dropped_flop": ("dalea_ifs_scan_chains.txt", r"\n  [^\n]+", ""),
    "tall_outline": ("dalea_ifs.lef", r"SIZE 203.04 BY 144.72 ;", "SIZE 203.04 BY 145.8 ;"),
    "broken_liberty": ("dalea_ifs_slow.lib", r'(pin\("ref_valid"\) \{\n\s*direction : input;)', r"\1\n      capacitance 0.79 ;"),
    "late_setup": ("dalea_ifs_slow.lib",
                   r'(pin\("ref_data\[0\]"\).*?setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)',
                   lambda match: f"{match.group(1)}{float(match.group(2)) + 10:.5f}"),
    "early_hold": ("dalea_ifs_slow_early.lib",
                   r'(pin\("res_valid"\).*?cell_rise\(template_\d+\) \{\s*index_1\("[^"]+"\);\s*values\(")([^"]+)',
                   lambda match: match.group(1) + ",".join(f"{float(value) - 10:.5f}" for value in match.group(2).split(","))),
    "model_driver": ("dalea_ifs_model_slow.sdc", r"\Z",
                     "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]\n"),
    "sourced_sdc": ("dalea_ifs_func_slow.sdc", r"(set_units[^\n]*\n)", r"\1source /opt/signoff/sdc.tcl\n"),
    "unmatched_sdc": ("dalea_ifs_func_slow.sdc", r"\Z", "set_false_path -to [get_ports res_error]\n"),
    "shifted_delay": ("dalea_ifs_func_slow.sdc",
                      r"set_input_delay ([\d.]+)( -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{src_valid\}\])",
                      lambda match: f"set_input_delay {float(match.group(1)) + 20:.4f}{match.group(2)}"),
}

name, views, copy = sys.argv[1:4]
target, pattern, replacement = DAMAGES[name]
shutil.rmtree(copy, ignore_errors=True)
os.makedirs(copy)
for view in os.listdir(views):
    if view != target:
        os.symlink(os.path.abspath(os.path.join(views, view)), os.path.join(copy, view))
text = open(os.path.join(views, target)).read()
damaged, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
if count != 1 or damaged == text:
    sys.exit(f"{name}: {target} has no place for the damage")
with open(os.path.join(copy, target), "w") as stream:
    stream.write(damaged)
