# Deliberate bad input for the drop check: the top's VSS drop read as 2.0%,
# which with any quadrant drop over 0.5% exceeds 2.5% across both levels.
/"name": "drop\/VSS"/,/"text"/ s/"text": "[0-9.]* %/"text": "2.0000 %/
