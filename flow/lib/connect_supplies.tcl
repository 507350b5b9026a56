# Supply pins of the buffers and resized cells that placement and repair added
global_connect
