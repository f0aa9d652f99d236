# Plants a deliberate fault for check-chains: the first two flops of the first chain that has two swapped in the chain file
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/dre/handoff/dre_scan.chains"
lines = open(path).readlines()

# Flop lines of each chain, in file order
chains = []
for index, line in enumerate(lines):
    words = line.split()
    if words and words[0] == "chain":
        chains.append((line.strip(), []))
    elif chains and words and words[0].isdigit() and len(words) == 4:
        chains[-1][1].append(index)

found = next(((order, name, members) for order, (name, members) in enumerate(chains) if len(members) >= 2), None)
if found is None:
    sys.exit(f"swap_chain_flops: no chain of {path} has two flops ({len(chains)} chains)")
order, name, members = found

first, second = lines[members[0]].split(), lines[members[1]].split()
first[3], second[3] = second[3], first[3]
lines[members[0]] = " ".join(first) + "\n"
lines[members[1]] = " ".join(second) + "\n"
open(path, "w").writelines(lines)
print(f"swap_chain_flops: positions {first[0]} and {second[0]} of {name} (chain {order} of the file) "
      f"now list {first[3]} and {second[3]} in {path}")
