# ECO PLACEMENT AND ROUTING
# The layout tool places the cells and routes the nets that an edit changed, and leaves the rest. The first
# call, made before the edits, opens the session.
proc eco_begin {} {
  return [follow_edits]
}

proc eco_place {} {
  return [follow_edits]
}

proc eco_route {} {
  return [follow_edits -detailed]
}
