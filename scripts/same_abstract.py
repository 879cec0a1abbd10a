# Compare two abstracts up to the order of their pins
#
# Run as: python3 scripts/same_abstract.py OLD.lef NEW.lef

import re
import sys

PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        print("same-abstract: FAIL, cannot read %s (%s)" % (path, error))
        sys.exit(2)
    pins = {match.group(1): match.group(0) for match in PIN.finditer(text)}
    rest = PIN.sub("", text)
    if not pins or "MACRO" not in rest:
        print("same-abstract: FAIL, %s holds no macro with pins" % path)
        sys.exit(2)
    return pins, rest


old_pins, old_rest = read(sys.argv[1])
new_pins, new_rest = read(sys.argv[2])

# Compare the pins by name, then the rest of the text
faults = []
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append("pin %s is missing" % name)
    elif name not in old_pins:
        faults.append("pin %s is new" % name)
    elif old_pins[name] != new_pins[name]:
        faults.append("pin %s differs" % name)
if old_rest != new_rest:
    faults.append("the text outside the pins differs")

for fault in faults[:10]:
    print("same-abstract: %s" % fault)
if faults:
    print("same-abstract: FAIL, %s differs from %s in %d places" % (sys.argv[2], sys.argv[1], len(faults)))
    sys.exit(1)
print("same-abstract: PASS, %d pins and the obstructions equal, up to the order of the pins" % len(old_pins))
