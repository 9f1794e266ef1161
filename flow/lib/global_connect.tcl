# Supply connection of new cells

# Join the supply pins of cells added since the grid was built (port and
# repair buffers) by the rules that the grid script stored in the database
global_connect
