# Deliberate fault for the chain spread: the partition's chain 5 lost
/^chain 5 /d
