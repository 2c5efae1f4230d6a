import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as stream:
    lines = stream.readlines()

# Cut before the *D_NET record that starts the second half of the nets, so
# that what is left still parses.
starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET ")]
if len(starts) < 2:
    sys.exit(f"{source}: fewer than two nets")
cut = starts[len(starts) // 2]

with open(target, "w") as stream:
    stream.writelines(lines[:cut])
print(f"{target}: {cut} of {len(lines)} lines, {len(starts) // 2} of {len(starts)} nets")
