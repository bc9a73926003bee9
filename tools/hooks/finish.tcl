# Layout tool mending of router markers

# Mend the markers that the last detailed route left, and note how many remain.
set markers [finish_route]
flow_note "finish route: $markers router markers left"
