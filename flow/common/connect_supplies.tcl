# Supply pins of added cells

# Join the supply pins of the buffers and resized cells that repair added
# The grid's connection rules are kept in the database, so this is all it takes.
global_connect
