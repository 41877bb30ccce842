# Cells inserted by the step just run get their supply pins connected, so
# that every saved database can be analysed for power and drop.
global_connect
