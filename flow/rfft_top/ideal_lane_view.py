import re
import sys

# A lane view written from the placed lane carries the delay of its still unbuffered clock net as
# min/max_clock_tree_path arcs (about 5 ns). The top's placement runs with ideal clocks, so those
# arcs are left out of the copy it reads; the routed lane's views keep them.

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
opening = re.compile(r"\n\s*timing\s*\(\s*\)\s*\{")
kept = []
position = 0
removed = 0

while True:
    match = opening.search(text, position)
    if not match:
        kept.append(text[position:])
        break
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    block = text[match.start():end + 1]
    kept.append(text[position:match.start()])
    if "clock_tree_path" in block:
        removed += 1
    else:
        kept.append(block)
    position = end + 1

if removed == 0:
    sys.exit("no clock-tree arcs in %s: the view is not a placed lane's" % source)
open(target, "w").write("".join(kept))
print("%s: %d clock-tree arcs left out" % (target, removed))
