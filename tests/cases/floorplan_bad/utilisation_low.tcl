# expect: utilisation
set floorplan_utilisation 0.60
