# expect: FAIL handoff read
# A fast Liberty view cut off before its end, which no reader accepts.
import os
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl_fast.lib")
text = open(path).read()
os.remove(path)
open(path, "w").write(text[: len(text) // 2])
