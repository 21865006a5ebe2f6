# Marks the first section of the expiry window as one that passes its window close, although it is
# sent, so that the window's accounting of sent and dropped sections must fail
0,/^1a01/s/^1a01/1a11/
