# Plants a deliberate fault for check-chains: the first two flops of chain 0 swapped in the hand-off chain file
path = "build/dre/handoff/dre_scan.chains"
lines = open(path).readlines()

chain = lines.index("chain 0\n")
first = next(index for index in range(chain, len(lines)) if lines[index].startswith("1 "))
one, two = lines[first].split(), lines[first + 1].split()
one[3], two[3] = two[3], one[3]
lines[first:first + 2] = [" ".join(one) + "\n", " ".join(two) + "\n"]
open(path, "w").writelines(lines)
