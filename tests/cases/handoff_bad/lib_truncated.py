# expect: FAIL handoff read
# A Liberty view cut off before its end, which no reader accepts.
import os
import sys

path = os.path.join(sys.argv[1], "nalanda_cpl_shift_fast.lib")
text = open(path).read()
os.remove(path)
open(path, "w").write(text[: len(text) // 2])
