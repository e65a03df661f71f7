# Endpoints of the release 1.1 change, as "INSTANCE PIN": the arbiters' grant, round-robin and group registers,
# and the address pins of each bank, which the chosen read drives
^bank_slice\[[0-9]+\]\.(u_arbiter\.(grant|due|due_before|u_read_order\.above)\[[0-9]\] D|u_ram\.u_macro addr_in\[[0-9]\])$
