# Plants a deliberate fault for check-model: the setup arc of cmap_ready dropped from the slow view
path = "build/dre/handoff/dre_slow.lib"
lines = open(path).readlines()

pin = lines.index('    pin("cmap_ready") {\n')
setup = next(index for index in range(pin, len(lines)) if "timing_type : setup_rising" in lines[index])
arc = max(index for index in range(pin, setup) if lines[index].strip() == "timing() {")
end = lines.index(lines[arc].replace("timing() {", "}"), setup)
del lines[arc:end + 1]
open(path, "w").writelines(lines)
