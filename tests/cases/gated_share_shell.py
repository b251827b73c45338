import re
import sys

# Keeps only the module wou_chan with its port declarations, so the top's partitions hold no flops
text = open(sys.argv[1]).read()
match = re.search(r"^module wou_chan\((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
if not match:
    sys.exit("no module wou_chan in " + sys.argv[1])
declarations = [line for line in match.group(2).splitlines() if re.match(r"\s*(input|output)\b", line)]
if not declarations:
    sys.exit("no port declarations in wou_chan")
with open(sys.argv[2], "w") as shell:
    shell.write("module wou_chan(" + match.group(1) + ");\n" + "\n".join(declarations) + "\nendmodule\n")
