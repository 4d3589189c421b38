# expect: east_height\[3\]: [0-9]* flops, where 41 bits have
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

# a flop between the output register and its port, on the register's own clock
register = re.search(r'sg13g2_\w+ \\u_passthrough\.east_height\[3\]_reg\s*\((.*?)\);', text, re.S)
if not register:
    sys.exit('no east_height[3] output register in ' + source)
clock = re.search(r'\.CLK\(([^)]*)\)', register.group(1)).group(1)

driver = re.compile(r'(\.(?:X|Y|Q)\()east_height\[3\](\))')
if len(driver.findall(text)) != 1:
    sys.exit('east_height[3] has no single driver in ' + source)
text = driver.sub(r'\1east_height_3_early\2', text)

flop = (f' sg13g2_dfrbpq_1 east_height_3_extra (.CLK({clock}),\n'
        f'    .RESET_B(1\'b1),\n    .D(east_height_3_early),\n    .Q(east_height[3]));\n')
text = re.sub(r'\n(\s*wire )', r'\n wire east_height_3_early;\n\1', text, count=1)
text = re.sub(r'\nendmodule', '\n' + flop + 'endmodule', text, count=1)
with open(target, 'w') as stream:
    stream.write(text)
