# deliberate fault: eight delay cells put between the top tree and the clock pin of u_finder2
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

start = text.index("stub_finder u_finder2 (")
end = text.index(");", start)
instance = text[start:end]
match = re.search(r"\.clk\(([^)]*)\)", instance)
tree_net = match.group(1).strip()

stages = 8
cells = []
previous = tree_net
for stage in range(stages):
    net = f"fault_slow_clock_{stage}"
    cells.append(f" wire {net};\n sg13g2_dlygate4sd3_1 fault_slow_delay_{stage} (.A({previous}), .X({net}));\n")
    previous = net
instance = instance[:match.start()] + f".clk({previous})" + instance[match.end():]
text = text[:start] + instance + text[end:]

module_end = text.index("endmodule", text.index("module event_builder"))
text = text[:module_end] + "".join(cells) + text[module_end:]
open(target, "w").write(text)
print(f"u_finder2 clock pin moved from {tree_net} behind {stages} delay cells")
