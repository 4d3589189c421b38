# expect: not the frozen
set frozen_core {2200.00 1375.00}
