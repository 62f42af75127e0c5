cd drain_pair
connect -port $driver$u_b.queue[0] ALOAD 1'1
connect -port $driver$u_b.queue[1] ALOAD 1'1
connect -port $driver$u_b.queue[2] ALOAD 1'1
connect -port $driver$u_b.queue[3] ALOAD 1'1
connect -port $driver$u_b.queue[4] ALOAD 1'1
connect -port $driver$u_b.queue[5] ALOAD 1'1
connect -port $driver$u_b.queue[6] ALOAD 1'1
connect -port $driver$u_b.queue[7] ALOAD 1'1
connect -port $driver$u_b.queue[8] ALOAD 1'1
connect -port $driver$u_b.queue[9] ALOAD 1'1
connect -port $driver$u_b.queue[10] ALOAD 1'1
connect -port $driver$u_b.queue[11] ALOAD 1'1
connect -port $driver$u_b.queue[12] ALOAD 1'1
connect -port $driver$u_b.queue[13] ALOAD 1'1
connect -port $driver$u_b.queue[14] ALOAD 1'1
connect -port $driver$u_b.queue[15] ALOAD 1'1
cd ..
