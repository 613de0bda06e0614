import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb
from clock_wiring_encode import decode, encode, read

_, start = read(os.environ["START_ODB"])
trunks = sorted(net.getName() for net in start.getNets() if net.getNonDefaultRule() is not None)
db, block = read(os.environ["GOOD_ODB"])

# The first trunk that still has its rule loses it, on the net and on every
# wire path.
for name in trunks:
    net = block.findNet(name)
    if net is not None and net.getNonDefaultRule() is not None and net.getWire() is not None:
        break
else:
    sys.exit("no trunk of the final database still has its non-default rule")
rule = net.getNonDefaultRule().getName()
paths = decode(net.getWire())
ruled = sum(path["rule"] is not None for path in paths)
net.setNonDefaultRule(None)
encode(net.getWire(), paths, drop_rules=True)
print(f"{name}: rule {rule} taken off the net and {ruled} of {len(paths)} wire paths")
odb.write_db(db, os.environ["BAD_ODB"])
