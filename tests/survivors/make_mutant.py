#!/usr/bin/env python3
# Copy the RTL with every module renamed mut_*, and build the six survivors into the copy,
# each switched on by +mutant=N at run time. A lost reset is modelled as the mutant check does:
# the flop's reset pin is held inactive, so it keeps loading its D input through the reset.
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

files = sorted(source.glob("rtl/*.sv")) + sorted(source.glob("rtl/ihp/*.sv"))
text = {f.name: f.read_text() for f in files}


def edit(name, old, new):
    count = text[name].count(old)
    if count != 1:
        sys.exit(f"{name}: expected one match, found {count}: {old!r}")
    text[name] = text[name].replace(old, new)


# 5: lane_dimension never reset
edit("dmap_demap.sv",
     "      lane_valid <= 1'b0;\n      lane_dimension <= 1'b0;\n",
     "      lane_valid <= 1'b0;\n")
edit("dmap_demap.sv",
     "      lane_valid <= next_valid;\n      lane_dimension <= next_dimension;\n",
     "      lane_valid <= next_valid;\n")
edit("dmap_demap.sv",
     "  // lane cycles through stages 3 to 7\n",
     "  logic lost_5;\n"
     "  assign lost_5 = reset_n || mutant_select::number == 5;\n"
     "  always_ff @(posedge clock or negedge lost_5)\n"
     "    if (!lost_5) lane_dimension <= 1'b0;\n"
     "    else lane_dimension <= next_dimension;\n\n"
     "  // lane cycles through stages 3 to 7\n")

# 96: stage_step[5] never reset (the flop that the mutant check's netlist names)
edit("dmap_demap.sv",
     "      for (int s = 3; s <= 7; s++)\n        stage_step[s] <= '0;\n",
     "      for (int s = 3; s <= 7; s++)\n        if (s != 5)\n          stage_step[s] <= '0;\n")
edit("dmap_demap.sv",
     "      for (int s = 4; s <= 7; s++)\n        stage_step[s] <= stage_step[s-1];\n",
     "      for (int s = 4; s <= 7; s++)\n        if (s != 5)\n          stage_step[s] <= stage_step[s-1];\n")
edit("dmap_demap.sv",
     "  // strobes\n",
     "  logic lost_96;\n"
     "  assign lost_96 = reset_n || mutant_select::number == 96;\n"
     "  always_ff @(posedge clock or negedge lost_96)\n"
     "    if (!lost_96) stage_step[5] <= '0;\n"
     "    else stage_step[5] <= stage_step[4];\n\n"
     "  // strobes\n")

# 98: |stage_valid stuck at 1 in lanes_busy
edit("dmap_demap.sv",
     "assign lanes_busy = lane_valid || (|stage_valid);",
     "assign lanes_busy = lane_valid || (mutant_select::number == 98 ? 1'b1 : (|stage_valid));")

# 109: i_complete never reset
edit("dmap_demap.sv",
     "      i_complete <= 1'b0;\n      q_complete <= 1'b0;\n",
     "      q_complete <= 1'b0;\n")
edit("dmap_demap.sv",
     "      i_complete <= stage_valid[6] && stage_dimension[6] && stage_step[6] == '0;\n",
     "")
edit("dmap_demap.sv",
     "  // distribution flops\n",
     "  logic lost_109;\n"
     "  assign lost_109 = reset_n || mutant_select::number == 109;\n"
     "  always_ff @(posedge clock or negedge lost_109)\n"
     "    if (!lost_109) i_complete <= 1'b0;\n"
     "    else i_complete <= stage_valid[6] && stage_dimension[6] && stage_step[6] == '0;\n\n"
     "  // distribution flops\n")

# 108: cell_index never reset
edit("dmap_sequencer.sv",
     "      pass_ordinal <= '0;\n      cell_index <= '0;\n",
     "      pass_ordinal <= '0;\n")
edit("dmap_sequencer.sv",
     "        pass <= '0;\n        cell_index <= '0;\n",
     "        pass <= '0;\n")
edit("dmap_sequencer.sv",
     "        cell_index <= last_cell ? 13'd0 : cell_index + 13'd1;\n",
     "")
edit("dmap_sequencer.sv",
     "  // prior interlock, registered;",
     "  logic lost_108;\n"
     "  assign lost_108 = reset_n || mutant_select::number == 108;\n"
     "  always_ff @(posedge clock or negedge lost_108)\n"
     "    if (!lost_108) cell_index <= '0;\n"
     "    else if (start) cell_index <= '0;\n"
     "    else if (issue) cell_index <= last_cell ? 13'd0 : cell_index + 13'd1;\n\n"
     "  // prior interlock, registered;")

# 92: first_stage of the cell reset synchronizer never reset (not the core one)
edit("dmap_reset_sync.sv",
     "module dmap_reset_sync (\n",
     "module dmap_reset_sync #(parameter int MUTANT = -1000) (\n")
edit("dmap_reset_sync.sv",
     "      first_stage <= 1'b0;\n      second_stage <= 1'b0;\n    end else begin\n      first_stage <= 1'b1;\n",
     "      second_stage <= 1'b0;\n    end else begin\n")
edit("dmap_reset_sync.sv",
     "  // scan needs",
     "  logic lost_first;\n"
     "  assign lost_first = reset_in_n || mutant_select::number == MUTANT;\n"
     "  always_ff @(posedge clock or negedge lost_first)\n"
     "    if (!lost_first) first_stage <= 1'b0;\n"
     "    else first_stage <= 1'b1;\n\n"
     "  // scan needs")
edit("dmap.sv",
     "  dmap_reset_sync u_cell_reset_sync (",
     "  dmap_reset_sync #(.MUTANT(92)) u_cell_reset_sync (")

names = sorted({m for t in text.values() for m in re.findall(r"\bdmap[a-z0-9_]*\b", t)}, key=len, reverse=True)
pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
for name, body in text.items():
    (target / ("mut_" + name)).write_text(pattern.sub(lambda m: "mut_" + m.group(1), body))
print(f"{len(text)} files written to {target}")
