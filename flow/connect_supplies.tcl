# Port buffers and repair buffers come without supply connections.
global_connect
