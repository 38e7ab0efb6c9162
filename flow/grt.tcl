# After global routing: the supply pins of the cells that repair added, so
# that the saved database is whole (the route stage connects them too)
global_connect
