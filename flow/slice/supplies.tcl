# Supply pins of the cells that placement added (port buffers, repair buffers)
global_connect
