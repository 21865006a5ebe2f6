# Sends the MARGIN write of the margin window to the read-only word beside it, so that the sections
# behind the head stay urgent and go out ahead of the waiting cut-through frames
s/^01013800000000$/01013c00000000/
